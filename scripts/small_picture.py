import sys

from PIL import Image

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
image.resize((width, height), Image.LANCZOS).quantize(64).save(target, optimize=True)
