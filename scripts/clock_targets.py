"""Hold a level's routed clock tree to the targets of the specification (Clock tree).

Reads the joined clock reports of one level at the slow and the fast corner (make clock-report
writes them: build/LEVEL/clock/slow.rpt and fast.rpt, each with clk in func and scan_clk in
shift) and judges, for both clocks:

  mean register insertion at the slow corner    at most 2.0 ns
  register skew at the slow and fast corners    at most 0.25 ns
  SRAM clock pins at the slow corner            0.5 ns ahead of the registers' mean, within 0.1 ns
  clock tree buffers                            at most 2,000

A figure over its target fails unless the pending list has the target's row and the row states
a figure for the level at or above the layout's; the figure then stands as open. Rows:

  clock_tree_insertion    LEVEL mean N           (ns, the larger of clk and scan_clk)
  clock_tree_skew         LEVEL skew N           (ns, the largest at either corner and clock)
  clock_tree_sram_offset  LEVEL offsets L to H   (ns from the registers' mean, both signed)
  clock_tree_buffers      LEVEL buffers N

A row that states no figure, or more than one, for the level fails, and so does a row that
states a miss for a level whose layout meets the target. A report that lacks a figure, or a
figure that does not parse, fails the check.
"""
import argparse
import re
import sys

TARGETS = {
    "insertion": 2.0,
    "skew": 0.25,
    "sram_aim": -0.5,
    "sram_band": 0.1,
    "buffers": 2000,
}
CLOCKS = (("clk", "func"), ("scan_clk", "shift"))
NUMBER = r"(-?\d+(?:\.\d+)?)"

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--slow", required=True, help="joined clock report at the slow corner")
parser.add_argument("--fast", required=True, help="joined clock report at the fast corner")
parser.add_argument("--pending", required=True)
args = parser.parse_args()


def fail(message):
    print(f"FAIL clock targets {args.level}: {message}")
    sys.exit(1)


# REPORT FIGURES
def read_report(path, corner):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {corner} corner's report {path}: {error}")
    figures = {}
    for clock, mode in CLOCKS:
        head = f"{clock} {mode} "
        wanted = {
            "insertion": rf"^{head}registers insertion_ns least {NUMBER} mean {NUMBER} largest {NUMBER} count (\d+)$",
            "skew": rf"^{head}registers skew_ns {NUMBER}$",
            "sram": rf"^{head}srams offset_ns least {NUMBER} mean {NUMBER} largest {NUMBER} spread {NUMBER}$",
            "buffers": rf"^{head}tree buffers (\d+)( \S+ \d+)*$",
        }
        for name, pattern in wanted.items():
            found = [re.match(pattern, line) for line in lines if line.startswith(head)]
            found = [match for match in found if match]
            if len(found) != 1:
                starts = {"insertion": "registers insertion_ns", "skew": "registers skew_ns",
                          "sram": "srams offset_ns", "buffers": "tree buffers"}[name]
                fail(f"{path} has {len(found)} lines '{head}{starts} ...' that parse, expected one")
            match = found[0]
            if name == "insertion":
                figures[(clock, "mean")] = float(match.group(2))
            elif name == "skew":
                figures[(clock, "skew")] = float(match.group(1))
            elif name == "sram":
                figures[(clock, "sram_least")] = float(match.group(1))
                figures[(clock, "sram_largest")] = float(match.group(3))
            else:
                figures[(clock, "buffers")] = int(match.group(1))
    return figures


slow = read_report(args.slow, "slow")
fast = read_report(args.fast, "fast")

# PENDING ROWS
rows = {}
try:
    with open(args.pending) as pending:
        for line in pending:
            words = line.split()
            if words and words[0].startswith("clock_tree_"):
                rows.setdefault(words[0], []).append(line)
except OSError as error:
    fail(f"cannot read {args.pending}: {error}")

ROW_PATTERNS = {
    "clock_tree_insertion": rf"mean {NUMBER}",
    "clock_tree_skew": rf"skew {NUMBER}",
    "clock_tree_sram_offset": rf"offsets {NUMBER} to {NUMBER}",
    "clock_tree_buffers": r"buffers (\d{1,3}(?:,\d{3})+|\d+)",
}


def row_figures(key):
    """Figures that the row states for this level, or None without a row."""
    if key not in rows:
        return None
    stated = []
    for line in rows[key]:
        stated += re.findall(rf"(?<![\w-]){re.escape(args.level)} {ROW_PATTERNS[key]}(?![\w.])", line)
    if len(stated) != 1:
        fail(f"the row {key} states {len(stated)} figures for {args.level}, expected one "
             f"'{args.level} {ROW_PATTERNS[key].replace(NUMBER, 'N')}'")
    found = stated[0] if isinstance(stated[0], tuple) else (stated[0],)
    return [float(figure.replace(",", "")) for figure in found]


# VERDICT
failures = []
opens = []


def judge(key, name, met, within_row, figure_text, target_text, row):
    if met:
        if row is not None:
            failures.append(f"{name} {figure_text} meets its target ({target_text}), "
                            f"but the row {key} states a miss for {args.level}")
        else:
            print(f"PASS {name} {figure_text} ({target_text})")
    elif row is None:
        failures.append(f"{name} {figure_text} misses its target ({target_text}), and no row {key} states it")
    elif within_row:
        opens.append(f"{name} {figure_text} misses its target ({target_text}), within the row {key}")
    else:
        failures.append(f"{name} {figure_text} misses its target ({target_text}) and is worse than the row {key}")


# Mean register insertion at the slow corner.
mean = max(slow[(clock, "mean")] for clock, _ in CLOCKS)
row = row_figures("clock_tree_insertion")
judge("clock_tree_insertion", "mean register insertion, slow corner, worse of clk and scan_clk",
      mean <= TARGETS["insertion"], row is not None and mean <= row[0], f"{mean:.3f} ns",
      f"at most {TARGETS['insertion']:.1f} ns", row)

# Register skew at both corners.
skews = {(corner, clock): figures[(clock, "skew")] for corner, figures in (("slow", slow), ("fast", fast))
         for clock, _ in CLOCKS}
worst = max(skews.values())
row = row_figures("clock_tree_skew")
text = ", ".join(f"{clock} {corner} {value:.3f}" for (corner, clock), value in skews.items())
judge("clock_tree_skew", "register skew", worst <= TARGETS["skew"], row is not None and worst <= row[0],
      f"{text} ns", f"at most {TARGETS['skew']:.2f} ns", row)

# SRAM clock pins at the slow corner.
least = min(slow[(clock, "sram_least")] for clock, _ in CLOCKS)
largest = max(slow[(clock, "sram_largest")] for clock, _ in CLOCKS)
low = TARGETS["sram_aim"] - TARGETS["sram_band"]
high = TARGETS["sram_aim"] + TARGETS["sram_band"]
row = row_figures("clock_tree_sram_offset")
judge("clock_tree_sram_offset", "SRAM clock pins from the registers' mean, slow corner",
      low - 1e-9 <= least and largest <= high + 1e-9,
      row is not None and min(row) - 1e-9 <= least and largest <= max(row) + 1e-9,
      f"{least:.3f} to {largest:.3f} ns", f"{low:.1f} to {high:.1f} ns", row)

# Tree buffers, the larger count of either corner's reports (they read one layout).
buffers = max(figures[(clock, "buffers")] for figures in (slow, fast) for clock, _ in CLOCKS)
row = row_figures("clock_tree_buffers")
judge("clock_tree_buffers", "clock tree buffers", buffers <= TARGETS["buffers"],
      row is not None and buffers <= row[0], f"{buffers:,}", f"at most {TARGETS['buffers']:,}", row)

for line in opens:
    print(f"OPEN {line}")
for line in failures:
    print(f"FAIL {line}")
if failures:
    sys.exit(1)
print(f"clock targets {args.level}: {'all met' if not opens else f'{len(opens)} open in signoff/pending'}")
