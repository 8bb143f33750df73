#!/usr/bin/env python3
import argparse
import os
import sys


def scale(source, target, factor):
    section = None
    nets = 0
    for number, line in enumerate(source, 1):
        words = line.split()
        if not words or words[0].startswith("//"):
            target.write(line)
            continue
        keyword = words[0]
        if keyword == "*C_UNIT" and words[1:] != ["1", "PF"]:
            raise ValueError(f"line {number}: capacitance unit {' '.join(words[1:])}, not 1 PF")
        if keyword == "*D_NET":
            if len(words) != 3:
                raise ValueError(f"line {number}: unread net header: {line.strip()}")
            words[2] = f"{float(words[2]) * factor:.6g}"
            target.write(" ".join(words) + "\n")
            section = "net"
            nets += 1
            continue
        if keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
            section = keyword
        elif keyword == "*END":
            section = None
        elif section == "*CAP":
            if len(words) not in (3, 4):
                raise ValueError(f"line {number}: unread capacitance: {line.strip()}")
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            target.write(" ".join(words) + "\n")
            continue
        target.write(line)
    if nets == 0:
        raise ValueError("no *D_NET in the file")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()
    try:
        with open(args.source) as source, open(args.target + ".tmp", "w") as target:
            nets = scale(source, target, args.factor)
    except (OSError, ValueError) as error:
        print(f"scale_spef: {error}", file=sys.stderr)
        return 1
    os.replace(args.target + ".tmp", args.target)
    print(f"scale_spef: {nets} nets, capacitance times {args.factor:g}, in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
