"""Sink map and tree picture of the clock network of one layout.

Reads a placed or routed DEF, walks the clock network from the clock multiplexer's output
through buffers, inverters and clock gates, and writes:
  --table  one line for each clock gate and one for the multiplexer's own net: where the
           driver stands, how many registers and SRAM clock pins it reaches, their centre,
           their span, and how far the driver stands from that centre;
  --picture (optional) the unit-coloured placement, faded, with the tree's nets drawn as
           straight lines from each driver to its loads, coloured by the driver's depth.
It stops when the multiplexer is missing, when a sink of the network is of an unknown kind,
or when no register is reached.
"""
import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--table", required=True)
parser.add_argument("--picture")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--title", default="")
parser.add_argument("--mux", default="u_clock_mux.u_cell")
args = parser.parse_args()


def fail(message):
    print(f"FAIL clock sinks {args.def_file}: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


with open(args.def_file) as def_text:
    text = def_text.read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

# COMPONENTS
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
place = {}
master_of = {}
orient_of = {}
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
    name = clean(name)
    place[name] = (int(x) / dbu, int(y) / dbu)
    master_of[name] = master
    orient_of[name] = orient

# NETS
nets_text = text[text.index("\nNETS"):text.index("END NETS")]
net_pins = {}
pin_net = {}
for block in nets_text.split(";"):
    header = re.match(r"\s*- (\S+)", block)
    if not header:
        continue
    net = clean(header.group(1))
    connection_text = block.split("+", 1)[0]
    pins = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connection_text) if inst != "PIN"]
    net_pins[net] = pins
    for pin in pins:
        pin_net[pin] = net

# CELL SIZES, for the centre of each cell
sizes = {}
for lef in args.lef:
    with open(lef) as lef_text:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", lef_text.read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))


def centre(inst):
    x, y = place[inst]
    width, height = sizes.get(master_of[inst], (0.0, 0.0))
    if orient_of[inst] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x + width / 2, y + height / 2)


def kind(inst, pin):
    master = master_of.get(inst, "")
    if re.match(r"sg13g2_(buf|inv)_\d+$", master):
        return "buffer"
    if re.match(r"sg13g2_s?lgcp_\d+$", master):
        return "gate" if pin == "CLK" else "other"
    if master.startswith("RM_IHPSG13"):
        return "sram" if pin == "A_CLK" else "other"
    if re.match(r"sg13g2_(s?df|dl)", master):
        return "register" if pin == "CLK" else "other"
    return "unknown"


OUTPUT_PINS = {"buffer": ("X", "Y"), "gate": ("GCLK",)}

# WALK
if args.mux not in master_of:
    fail(f"no clock multiplexer {args.mux}")
root_net = pin_net.get((args.mux, "X"))
if root_net is None:
    fail(f"{args.mux} has no output net")

# Each sink group is led by its gate (or by the multiplexer); its sinks are the registers and
# SRAMs under it, through buffers alone.
groups = {args.mux: {"registers": [], "srams": [], "buffers": 0, "levels": []}}
edges = []  # (driver, load, depth)
buffers = set()
queue = [(args.mux, root_net, args.mux, 0)]
while queue:
    driver, net, group, depth = queue.pop()
    for inst, pin in net_pins.get(net, []):
        if (inst, pin) == (driver, "X") or (inst, pin) == (driver, "Y") or (inst, pin) == (driver, "GCLK"):
            continue
        what = kind(inst, pin)
        edges.append((driver, inst, depth))
        if what == "buffer":
            buffers.add(inst)
            groups[group]["buffers"] += 1
            out = next((pin_net[(inst, p)] for p in OUTPUT_PINS["buffer"] if (inst, p) in pin_net), None)
            if out is None:
                fail(f"buffer {inst} has no output net")
            queue.append((inst, out, group, depth + 1))
        elif what == "gate":
            groups[group]["levels"].append(depth)
            groups[inst] = {"registers": [], "srams": [], "buffers": 0, "levels": [], "parent": group}
            out = pin_net.get((inst, "GCLK"))
            if out is None:
                fail(f"clock gate {inst} has no output net")
            queue.append((inst, out, inst, depth + 1))
        elif what in ("register", "sram"):
            groups[group][what + "s"].append(inst)
            groups[group]["levels"].append(depth)
        elif what == "other":
            continue
        else:
            fail(f"clock network load {inst}/{pin} ({master_of.get(inst)}) is of no known kind")

register_count = sum(len(g["registers"]) for g in groups.values())
if register_count == 0:
    fail("no register reached from the clock multiplexer")


def unit(inst):
    engine = re.match(r"g_engine\[(\d+)\]\.", inst)
    if engine:
        return f"engine{engine.group(1)}"
    head = inst.split(".")[0]
    return head if head.startswith("u_") else "top"


# TABLE
lines = ["# Generated by scripts/clock_sinks.py from " + args.def_file,
         "# group: a clock gate, or the multiplexer for the sinks that no gate drives; lengths in um",
         "\t".join(["group", "unit", "x", "y", "registers", "srams", "centre_x", "centre_y",
                    "span_x", "span_y", "driver_to_centre", "tree_buffers"])]
for name in sorted(groups, key=lambda g: (g != args.mux, g)):
    group = groups[name]
    sinks = group["registers"] + group["srams"]
    x, y = centre(name)
    if sinks:
        points = [centre(s) for s in sinks]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        span = (max(xs) - min(xs), max(ys) - min(ys))
    else:
        cx, cy, span = x, y, (0.0, 0.0)
    lines.append("\t".join([name, unit(name), f"{x:.1f}", f"{y:.1f}", str(len(group["registers"])),
                            str(len(group["srams"])), f"{cx:.1f}", f"{cy:.1f}", f"{span[0]:.1f}",
                            f"{span[1]:.1f}", f"{abs(x - cx) + abs(y - cy):.1f}", str(group["buffers"])]))
gates = [g for g in groups if g != args.mux]
gated = sum(len(groups[g]["registers"]) for g in gates)
lines.append(f"# total: {len(gates)} clock gates, {gated} gated registers, "
             f"{len(groups[args.mux]['registers'])} ungated registers, "
             f"{sum(len(g['srams']) for g in groups.values())} SRAM clock pins, {len(buffers)} tree buffers")
with open(args.table, "w") as table:
    table.write("\n".join(lines) + "\n")
print(lines[-1][2:])

# PICTURE
if args.picture:
    from PIL import Image, ImageDraw, ImageFont

    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    legend_height = 40
    image = Image.new("RGB", (args.width, height + legend_height), (255, 255, 255))
    draw = ImageDraw.Draw(image)

    def point(x, y):
        return ((x - die[0]) * scale, height - (y - die[1]) * scale)

    UNIT_COLOURS = {"u_input": (230, 25, 75), "u_vector_buffer": (60, 180, 75),
                    "u_factor_store": (255, 225, 25), "u_config": (0, 130, 200),
                    "u_frame_control": (245, 130, 48), "u_rotation": (145, 30, 180),
                    "u_list": (70, 240, 240), "u_llr": (240, 50, 230), "u_output": (128, 0, 0)}
    ENGINE_COLOURS = [(170, 110, 40), (128, 128, 0), (0, 128, 128), (0, 0, 128), (250, 190, 212),
                      (220, 190, 255), (255, 215, 180), (170, 255, 195), (255, 250, 200)]

    def faded(colour):
        return tuple(int(255 - (255 - c) * 0.35) for c in colour)

    # The placement, faded, so that the tree stands out.
    for inst, (x, y) in place.items():
        master = master_of[inst]
        if master.startswith("sg13g2_fill") or inst in buffers:
            continue
        width, cell_height = sizes.get(master, (1.0, 3.78))
        if orient_of[inst] in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        if master.startswith("RM_"):
            x1, y1 = point(x, y + cell_height)
            draw.rectangle([x1, y1, x1 + width * scale, y1 + cell_height * scale], outline=(90, 90, 90),
                           fill=(235, 235, 235))
            continue
        engine = re.match(r"g_engine\[(\d+)\]\.", inst)
        if engine:
            colour = ENGINE_COLOURS[int(engine.group(1)) % len(ENGINE_COLOURS)]
        else:
            colour = UNIT_COLOURS.get(inst.split(".")[0], (200, 200, 200))
        x1, y1 = point(x, y + cell_height)
        draw.rectangle([x1, y1, x1 + max(width * scale, 1), y1 + max(cell_height * scale, 1)], fill=faded(colour))

    # The tree: each net as lines from its driver to its loads, dark near the root.
    most = max(depth for _, _, depth in edges) or 1
    for driver, load, depth in sorted(edges, key=lambda e: -e[2]):
        shade = int(200 * depth / most)
        colour = (shade, shade, 255 - shade // 2)
        is_sink = kind(load, "CLK") == "register" or master_of[load].startswith("RM_")
        draw.line([point(*centre(driver)), point(*centre(load))], fill=colour, width=1 if is_sink else 2)
    for name in gates:
        x, y = point(*centre(name))
        draw.rectangle([x - 3, y - 3, x + 3, y + 3], fill=(220, 0, 0), outline=(0, 0, 0))
    x, y = point(*centre(args.mux))
    draw.ellipse([x - 6, y - 6, x + 6, y + 6], fill=(0, 0, 0))
    draw.rectangle([0, 0, args.width - 1, height - 1], outline=(0, 0, 0))
    font = ImageFont.load_default()
    legend = (f"{args.title}  clock tree from the multiplexer (black dot): lines dark near the root, "
              f"pale at the leaves; red squares: {len(gates)} clock gates; {len(buffers)} tree buffers")
    draw.text((6, height + 6), legend, fill=(0, 0, 0), font=font)
    draw.text((6, height + 22), "placement faded, coloured by unit as in the unit pictures; grey boxes: SRAMs",
              fill=(0, 0, 0), font=font)
    image.quantize(64).save(args.picture, optimize=True)
    print(f"{args.picture}: {len(edges)} tree edges")
