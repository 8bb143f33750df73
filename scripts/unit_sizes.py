import argparse
import csv
import sys

UNITS = {
    "sd_engine": "engines",
    "sd_llr": "LLR",
    "sd_rotation": "rotation",
    "sd_list": "list",
    "sd_input": "control",
    "sd_config": "control",
    "sd_frame_control": "control",
    "sd_output": "control",
    "clock_mux": "control",
    "clock_gate": "control",
    "sd_vector_buffer": "vector buffer",
    "sd_factor_store": "factor store",
}
ORDER = ["engines", "LLR", "rotation", "list", "control", "vector buffer", "factor store"]
KINDS = ["logic", "registers", "buffers", "macros"]


def read_instances(path):
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows or set(KINDS + ["instance", "module", "area_um2"]) - set(rows[0]):
        sys.exit(f"unit_sizes: {path} is not a table of instances")
    return rows


def by_unit(rows, top):
    units = {}
    for row in rows:
        # Cells outside every kept instance are the top's own glue logic.
        unit = "control" if row["module"] == top else UNITS.get(row["module"], row["module"])
        totals = units.setdefault(unit, {kind: 0 for kind in KINDS} | {"area_um2": 0.0, "instances": 0})
        for kind in KINDS:
            totals[kind] += int(row[kind])
        totals["area_um2"] += float(row["area_um2"])
        totals["instances"] += row["instance"] != "-"
    return units


def cells(totals):
    return sum(totals[kind] for kind in KINDS)


def unit_table(path, top):
    units = by_unit(read_instances(path), top)
    names = [name for name in ORDER if name in units] + sorted(set(units) - set(ORDER))
    print(f"{'unit':16}{'instances':>10}{'cells':>10}{'logic':>10}{'registers':>10}{'buffers':>10}{'macros':>8}{'area_um2':>13}")
    for name in names + ["total"]:
        totals = units[name] if name != "total" else {
            key: sum(unit[key] for unit in units.values()) for key in KINDS + ["area_um2", "instances"]}
        print(f"{name:16}{totals['instances']:>10}{cells(totals):>10}{totals['logic']:>10}{totals['registers']:>10}"
              f"{totals['buffers']:>10}{totals['macros']:>8}{totals['area_um2']:>13.0f}")


def sweep_table(runs, top, target):
    print(f"{'K':>3}{'cells':>10}{'engines':>10}{'per engine':>12}{'from target':>13}")
    best = None
    for run in runs:
        value, path = run.split("=", 1)
        units = by_unit(read_instances(path), top)
        total = sum(cells(unit) for unit in units.values())
        engines = units.get("engines")
        if engines is None or not engines["instances"]:
            sys.exit(f"unit_sizes: {path} holds no engine")
        print(f"{value:>3}{total:>10}{cells(engines):>10}{cells(engines) // engines['instances']:>12}{total - target:>+13}")
        if best is None or abs(total - target) < abs(best[1] - target):
            best = (value, total)
    print(f"nearest to {target} cells: K = {best[0]} with {best[1]} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--target", type=int)
    parser.add_argument("tables", nargs="+", help="instances.tsv, or K=instances.tsv with --target")
    arguments = parser.parse_args()
    if arguments.target is None:
        for path in arguments.tables:
            unit_table(path, arguments.top)
    else:
        sweep_table(arguments.tables, arguments.top, arguments.target)


if __name__ == "__main__":
    main()
