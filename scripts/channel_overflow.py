import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--congestion", required=True)
parser.add_argument("--log", required=True, help="log of the route_global stage")
parser.add_argument("--pending", required=True)
parser.add_argument("--key", required=True, help="row of the pending list that allows overflow")
parser.add_argument("--level", required=True, help="level whose figures the row must state")
parser.add_argument("--exit", type=float, default=100.0, help="um east of a bank counted as its channel exit")
args = parser.parse_args()

# BANK MACROS
# Vector buffer macros by bank and pair; each pair is one row of two macros.
units = None
rows = defaultdict(list)
sizes = {}
with open(args.def_file) as def_text:
    for line in def_text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = re.match(r"\s*- (u_vector_buffer\S*g_bank\\\[(\d)\\\]\S*g_pair\\\[(\d)\\\]\S*) (RM_\S+) .*(FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            bank, pair = int(match.group(2)), int(match.group(3))
            rows[(bank, pair)].append((int(match.group(6)), int(match.group(7)), match.group(4)))
if units is None or len(rows) != 8:
    raise SystemExit(f"expected 8 macro rows of the vector buffer, found {len(rows)}")

# The macros' height and width come from their LEF sizes, given here by master.
MASTER_SIZE = {"RM_IHPSG13_1P_256x32_c2_bm_bist": (416.64, 118.78)}

# CHANNELS
# A channel lies between the two facing rows of pairs 0 and 1, and of pairs 2 and 3, of a bank.
channels = []
for bank in (0, 1):
    for first, second in ((0, 1), (2, 3)):
        boxes = []
        for pair in (first, second):
            for x, y, master in rows[(bank, pair)]:
                width, height = MASTER_SIZE[master]
                boxes.append((x / units, y / units, x / units + width, y / units + height))
        lower = sorted(boxes, key=lambda box: box[1])
        y_bottom = min(box[3] for box in lower if box[1] == lower[0][1])
        y_top = max(box[1] for box in lower if box[1] != lower[0][1])
        x_west = min(box[0] for box in boxes)
        x_east = max(box[2] for box in boxes)
        channels.append((f"bank {bank} pairs {first}-{second}", x_west, x_east, y_bottom, y_top))

# CONGESTION MARKERS
markers = []
with open(args.congestion) as report:
    text = report.read()
for block in text.split("violation type:")[1:]:
    usage = re.search(r"capacity:(\d+) usage:(\d+)", block)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not usage or not box:
        raise SystemExit(f"unparsed marker: {block[:200]}")
    overflow = int(usage.group(2)) - int(usage.group(1))
    x = (float(box.group(1)) + float(box.group(3))) / 2
    y = (float(box.group(2)) + float(box.group(4))) / 2
    markers.append((x, y, overflow))

# FIRST ROUTE'S TOTAL
# The stage log's first congestion table belongs to the first global route, and its total,
# summed layer by layer, is the figure judged. The report places congestion by gcell edge over
# all layers, so its sum can differ a little from the table's either way, and it can hold an
# edge whose layers are each within capacity, but it cannot be empty when the table is not.
with open(args.log) as log:
    log_text = log.read()
table = re.search(r"GRT-0096\] Final congestion report:.*?^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)",
                  log_text, re.S | re.M)
if not table:
    raise SystemExit(f"FAIL no congestion table in {args.log}")
total = int(table.group(1))
placed = sum(overflow for _, _, overflow in markers)
if total > 0 and not markers:
    raise SystemExit(f"FAIL the report places none of the stage log's overflow of {total} tracks")

# OVERFLOW BY PLACE
print(f"first global route: overflow {total} tracks by layer; the report's {len(markers)} gcell edges hold {placed} over all layers")
counted = 0
for name, x_west, x_east, y_bottom, y_top in channels:
    inside = sum(o for x, y, o in markers if x_west <= x <= x_east and y_bottom <= y <= y_top)
    exit_overflow = sum(o for x, y, o in markers if x_east < x <= x_east + args.exit and y_bottom <= y <= y_top)
    counted += inside + exit_overflow
    print(f"{name}: channel {x_west:.1f} to {x_east:.1f} um across, {y_bottom:.1f} to {y_top:.1f} um up; "
          f"overflow {inside} inside, {exit_overflow} in the {args.exit:.0f} um exit")
print(f"elsewhere: overflow {placed - counted}")
channel_total = counted

# VERDICT
# Overflow passes only up to the figures that the pending list's row states for this level:
#   <level> overflow N channels N exits N
# (tracks in the stage log's table, inside the bank channels, and in their exits). A row that
# is there but states no figures for the level fails whatever the overflow, as does any figure
# above the row's.
rows = []
with open(args.pending) as pending:
    for line in pending:
        if line.split()[:1] == [args.key]:
            rows.append(line)
exit_total = counted - sum(sum(o for x, y, o in markers if x_west <= x <= x_east and y_bottom <= y <= y_top)
                           for _, x_west, x_east, y_bottom, y_top in channels)
inside_total = channel_total - exit_total
if rows:
    stated = [re.findall(rf"(?<![\w-]){re.escape(args.level)} overflow (\d+) channels (\d+) exits (\d+)\b", row)
              for row in rows]
    stated = [figures for found in stated for figures in found]
    if len(stated) != 1:
        raise SystemExit(f"FAIL the row {args.key} states {len(stated)} sets of figures for {args.level}, "
                         f"expected one '{args.level} overflow N channels N exits N'")
if total == 0 and channel_total == 0:
    print("PASS first global route without overflow, and none at the bank channels")
elif not rows:
    raise SystemExit(f"FAIL first global route overflows by {total} tracks, {channel_total} at the bank channels")
else:
    row_total, row_inside, row_exit = (int(figure) for figure in stated[0])
    worse = []
    if total > row_total:
        worse.append(f"overflow {total} tracks over the row's {row_total}")
    if inside_total > row_inside:
        worse.append(f"{inside_total} inside the bank channels over the row's {row_inside}")
    if exit_total > row_exit:
        worse.append(f"{exit_total} in their exits over the row's {row_exit}")
    if worse:
        raise SystemExit(f"FAIL first global route worse than the row {args.key}: " + "; ".join(worse))
    print(f"OPEN overflow {total} tracks, {inside_total} inside the bank channels and {exit_total} in their exits, "
          f"within the row {args.key} ({row_total}, {row_inside}, {row_exit})")
