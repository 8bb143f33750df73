#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def summary(report, layout_files):
    lines = [f"SIGNOFF {report['verdict']} {report['name']}"]
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")
    if report.get("early"):
        lines.append("an early run, on the placed layout")

    # Each layout file against the one that the run judged.
    judged = report.get("inputs", {})
    stale = []
    for path in layout_files:
        matches = [value for key, value in judged.items() if key.endswith(f"{path.parent.name}/{path.name}")]
        if not matches:
            stale.append(f"{path} was not among the run's inputs")
        elif matches[0] != digest(path):
            stale.append(f"{path} has changed since the run")
    lines += [f"STALE {text}" for text in stale] or ["layout: the run judged this final DEF and GDS"]

    lines.append("")
    lines.append("checks:")
    for name, result in report["checks"].items():
        items = result.get("items", [])
        passed = sum(item.get("status") == "pass" for item in items)
        lines.append(f"  {result['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed")
    lines.append("")
    lines.append("figures:")
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"  {name} = {value:.6g}" if isinstance(value, (int, float)) else f"  {name} = {value}")
    return lines, stale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run's folder")
    parser.add_argument("--layout", nargs="+", required=True, help="the final DEF and GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", action="store_true")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.json").unlink(missing_ok=True)
    run_report = Path(args.run) / "report.json"
    if not run_report.is_file():
        text = f"NO SIGN-OFF RUN for {args.level}: {run_report} does not exist, so its views carry no sign-off report"
        (out / "summary.txt").write_text(text + "\n")
        print(text)
        return 1 if args.release else 0

    try:
        report = json.loads(run_report.read_text())
        lines, stale = summary(report, [Path(path) for path in args.layout])
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"FAIL the sign-off report {run_report} could not be read: {error}")
        return 1
    shutil.copyfile(run_report, out / "report.json")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("")]))

    if args.release:
        faults = stale + ([f"the verdict is {report['verdict']}, not PASS"] if report["verdict"] != "PASS" else [])
        faults += ["the run was an early one"] if report.get("early") else []
        for fault in faults:
            print(f"FAIL release of {args.level}: {fault}")
        return 1 if faults else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
