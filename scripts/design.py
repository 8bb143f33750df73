import json
import sys

FIELDS = {
    "top": lambda design: [design["top"]],
    "files": lambda design: design["files"],
    "period_ns": lambda design: [design["clocks"][0]["period_ns"]],
    "bench_top": lambda design: [design["bench"]["top"]],
    "bench_runs": lambda design: [",".join(word.lstrip("+").replace("=", "-") for word in plusargs.split())
                                  for plusargs in design["bench"]["plusargs"]],
}


def main():
    if len(sys.argv) != 3 or sys.argv[2] not in FIELDS:
        sys.exit(f"usage: design.py DESIGN_JSON {'|'.join(FIELDS)}")
    with open(sys.argv[1]) as file:
        design = json.load(file)
    print(" ".join(str(value) for value in FIELDS[sys.argv[2]](design)))


if __name__ == "__main__":
    main()
