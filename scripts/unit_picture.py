import argparse
import re

from PIL import Image, ImageDraw, ImageFont

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# UNITS BY INSTANCE NAME
UNITS = [
    ("input", r"u_input\.", (230, 25, 75)),
    ("vector buffer", r"u_vector_buffer\.", (60, 180, 75)),
    ("factor store", r"u_factor_store\.", (255, 225, 25)),
    ("configuration", r"u_config\.", (0, 130, 200)),
    ("frame control", r"u_frame_control\.", (245, 130, 48)),
    ("rotation", r"u_rotation\.", (145, 30, 180)),
    ("list", r"u_list\.", (70, 240, 240)),
    ("LLR", r"u_llr\.", (240, 50, 230)),
    ("output", r"u_output\.", (128, 0, 0)),
]
ENGINE_COLOURS = [(170, 110, 40), (128, 128, 0), (0, 128, 128), (0, 0, 128), (250, 190, 212),
                  (220, 190, 255), (255, 215, 180), (170, 255, 195), (255, 250, 200)]
OTHER = (200, 200, 200)

# CELL SIZES
sizes = {}
for lef in args.lef:
    with open(lef) as lef_text:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef_text.read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# LAYOUT
with open(args.def_file) as def_text:
    text = def_text.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if not placed:
    raise SystemExit("no placed component in " + args.def_file)

scale = args.width / (die[2] - die[0])
height = round((die[3] - die[1]) * scale)
legend_height = 70
image = Image.new("RGB", (args.width, height + legend_height), (255, 255, 255))
draw = ImageDraw.Draw(image)


def box(x, y, width, height_um):
    x1 = (x - die[0]) * scale
    y1 = height - (y - die[1] + height_um) * scale
    return [x1, y1, x1 + max(width * scale, 1), y1 + max(height_um * scale, 1)]


# CELLS
engines = set()
macros = []
for name, master, x, y, orient in placed:
    if master not in sizes:
        raise SystemExit(f"no size for {master}")
    width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, cell_height = cell_height, width
    if master.startswith("RM_"):
        macros.append((int(x) / units, int(y) / units, width, cell_height))
        continue
    if master.startswith("sg13g2_fill"):
        continue
    colour = OTHER
    engine = re.match(r"g_engine\\?\[(\d+)\\?\]\.", name)
    if engine:
        engines.add(int(engine.group(1)))
        colour = ENGINE_COLOURS[int(engine.group(1)) % len(ENGINE_COLOURS)]
    else:
        for _, pattern, unit_colour in UNITS:
            if re.match(pattern, name):
                colour = unit_colour
                break
    draw.rectangle(box(int(x) / units, int(y) / units, width, cell_height), fill=colour)

# MACROS
for x, y, width, macro_height in macros:
    draw.rectangle(box(x, y, width, macro_height), outline=(0, 0, 0), fill=(235, 235, 235), width=2)
draw.rectangle([0, 0, args.width - 1, height - 1], outline=(0, 0, 0))

# LEGEND
font = ImageFont.load_default()
entries = [(label, colour) for label, _, colour in UNITS]
entries += [(f"engine {index}", ENGINE_COLOURS[index % len(ENGINE_COLOURS)]) for index in sorted(engines)]
entries += [("buffers, clock tree", OTHER)]
column_width = args.width // 7
for index, (label, colour) in enumerate(entries):
    x = 6 + (index % 7) * column_width
    y = height + 6 + (index // 7) * 20
    draw.rectangle([x, y, x + 12, y + 12], fill=colour, outline=(0, 0, 0))
    draw.text((x + 18, y), label, fill=(0, 0, 0), font=font)
image.quantize(64).save(args.out, optimize=True)
print(f"{args.out}: {len(placed)} components, {len(engines)} engines")
