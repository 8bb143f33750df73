import re
import sys


def drop_ports(text, top, names):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_ports: no module {top}")
    ports = [port.strip() for port in found.group(2).split(",")]
    kept = [port for port in ports if port not in names]
    missing = set(names) - set(ports)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    text = text[:found.start(2)] + ", ".join(kept) + text[found.end(2):]

    # A dropped output stays as a wire, so that its drivers remain connected.
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + name + ";", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST TOP OUTPUT PORT..")
    source, top, output, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()
    with open(output, "w") as file:
        file.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
