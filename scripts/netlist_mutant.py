import argparse
import re
import sys

import scan_trace

KINDS = ("scan-tie", "scan-skip", "scan-inverter", "scan-swap", "reset-lost")


def written(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape(written(instance).rstrip()) + r"\s*\(", text)
    if not match:
        raise scan_trace.Fault(f"instance {instance} not found in the text")
    return match.start(), text.index(";", match.end())


def rewire(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\((?:\\\S+\s|[^()]*?)\s*\)", lambda _: f".{pin}({written(net)})",
                             statement, count=1)
    if count != 1:
        raise scan_trace.Fault(f"{instance} has no {pin} pin in the text")
    return text[:start] + changed + text[end:]


def add_cells(text, top, lines):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    position = text.find(";", header.end()) + 1 if header else 0
    if position <= 0:
        raise scan_trace.Fault(f"module {top} not found in the text")
    return text[:position] + "\n" + "".join(f" {line}\n" for line in lines) + text[position:]


def middle_link(netlist, chain):
    flops, _, _ = scan_trace.trace_chain(netlist, chain, {})
    middle = len(flops) // 2
    return flops[middle - 1], flops[middle]


def port_register(netlist, port):
    net = netlist.resolve(port)
    while net in netlist.driver:
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance][0]
        if scan_trace.SCAN_CELL.match(cell) and pin == "Q":
            return instance
        if not scan_trace.BUFFER_CELL.match(cell):
            break
        net = netlist.resolve(netlist.pin(instance, "A"))
    raise scan_trace.Fault(f"{port} is not driven by a register through buffers")


def mutate(kind, netlist, text, top, chain, other_chain):
    if kind == "scan-tie":
        _, flop = middle_link(netlist, chain)
        lows = [name for name, (cell, _) in netlist.cells.items() if cell.startswith("sg13g2_tielo")]
        if not lows:
            raise scan_trace.Fault("no tie-low cell to take")
        low = netlist.pin(lows[0], "L_LO")
        return rewire(text, flop, "SCD", low), f"SCD of {flop} on chain {chain} tied low through {lows[0]}"
    if kind == "scan-skip":
        before, flop = middle_link(netlist, chain)
        source = netlist.resolve(netlist.pin(before, "SCD"))
        return rewire(text, flop, "SCD", source), f"SCD of {flop} on chain {chain} takes {before}'s scan input"
    if kind == "scan-inverter":
        _, flop = middle_link(netlist, chain)
        source = netlist.resolve(netlist.pin(flop, "SCD"))
        text = rewire(text, flop, "SCD", "mutant_scan_link")
        text = add_cells(text, top, ["wire mutant_scan_link;",
                                     f"sg13g2_inv_1 mutant_scan_inverter (.A({written(source)}), .Y(mutant_scan_link));"])
        return text, f"inverter added before SCD of {flop} on chain {chain}"
    if kind == "scan-swap":
        first = scan_trace.trace_chain(netlist, chain, {})[0][0]
        other_first = scan_trace.trace_chain(netlist, other_chain, {})[0][0]
        text = rewire(text, first, "SCD", f"scan_in[{other_chain}]")
        text = rewire(text, other_first, "SCD", f"scan_in[{chain}]")
        return text, f"scan_in[{chain}] and scan_in[{other_chain}] swapped at {first} and {other_first}"
    if kind == "reset-lost":
        flop = port_register(netlist, "m_axis_tvalid")
        return rewire(text, flop, "D", netlist.pin(flop, "Q")), f"D of {flop} (m_axis_tvalid) holds its own Q"
    raise scan_trace.Fault(f"unknown kind {kind}")


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one known fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kind", required=True, choices=KINDS)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--other-chain", type=int, default=6)
    arguments = parser.parse_args()

    try:
        netlist = scan_trace.Netlist(arguments.netlist, arguments.top)
        with open(arguments.netlist) as file:
            text = file.read()
        text, note = mutate(arguments.kind, netlist, text, arguments.top, arguments.chain, arguments.other_chain)
    except (scan_trace.Fault, OSError, KeyError) as fault:
        print(f"netlist mutant {arguments.kind}: cannot be made: {fault}")
        return 1
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"netlist mutant {arguments.kind}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
