import argparse
import re
import sys

SCAN_CELL = re.compile(r"sg13g2_sdfrbpq_\d+$")
REGISTER_CELL = re.compile(r"sg13g2_(s?df|dl[hl])\w*$")
GATE_CELL = re.compile(r"sg13g2_slgcp_\d+$")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER_CELL = re.compile(r"sg13g2_inv_\d+$")
OUTPUT_PINS = {"Q", "X", "Y", "L_HI", "L_LO", "GCLK"}

INSTANCE = re.compile(r"^(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*(?:\((.*)\))?$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", re.S)
PORT = re.compile(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")


class Fault(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = self.module_body(text, top)

        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.inputs = set()
        self.output_bits = {}
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def module_body(text, top):
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise Fault(f"module {top} not found")
        header_end = match.group(1).index(";")
        return match.group(1)[header_end + 1:]

    @staticmethod
    def statements(body):
        # Escaped names end at white space and may hold ';', so split outside them only.
        statement = []
        position = 0
        while position < len(body):
            character = body[position]
            if character == "\\":
                end = position
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[position:end + 1])
                position = end + 1
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)
            position += 1

    def read_statement(self, statement):
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword == "wire":
            return
        if keyword in ("input", "output"):
            match = PORT.match(" ".join(statement.split()))
            if not match:
                raise Fault(f"unparsed port declaration: {statement[:80]}")
            direction, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if direction == "input":
                self.inputs.update(bits)
            else:
                self.output_bits[name] = bits
            return
        if keyword == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise Fault(f"unparsed assignment: {statement[:80]}")
            self.alias[net_name(match.group(1))] = net_name(match.group(2))
            return
        match = INSTANCE.match(statement)
        if not match:
            raise Fault(f"unparsed statement: {statement[:80]}")
        cell, instance = net_name(match.group(1)), net_name(match.group(2))
        pins = {}
        for pin, connection in PIN.findall(match.group(3) or ""):
            pins[pin] = connection
        self.cells[instance] = (cell, pins)
        if cell.startswith("sg13g2_"):
            for pin, connection in pins.items():
                if pin in OUTPUT_PINS and connection.strip():
                    self.driver[net_name(connection)] = (instance, pin)

    def pin(self, instance, pin):
        cell, pins = self.cells[instance]
        if pin not in pins or not pins[pin].strip():
            raise Fault(f"{cell} {instance} has no {pin} connection")
        return net_name(pins[pin])

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def trace_chain(netlist, chain, visited):
    """Walks from scan_out[chain] back to its scan input; returns flops, inversion and link notes."""
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    inverted = 0
    link_inverters = 0
    inverting_links = 0
    while True:
        if net in netlist.inputs:
            if net != f"scan_in[{chain}]":
                raise Fault(f"chain {chain}: begins at {net}, not at scan_in[{chain}]")
            if link_inverters % 2:
                inverting_links += 1
            break
        if net not in netlist.driver:
            raise Fault(f"chain {chain}: net {net} after {len(flops)} flops has no driver")
        instance, pin = netlist.driver[net]
        cell = netlist.cells[instance][0]
        if SCAN_CELL.match(cell) and pin == "Q":
            if instance in visited:
                raise Fault(f"chain {chain}: flop {instance} reached twice (also on chain {visited[instance]})")
            visited[instance] = chain
            flops.append(instance)
            if link_inverters % 2:
                inverting_links += 1
            link_inverters = 0
            net = netlist.resolve(netlist.pin(instance, "SCD"))
        elif BUFFER_CELL.match(cell):
            net = netlist.resolve(netlist.pin(instance, "A"))
        elif INVERTER_CELL.match(cell):
            inverted ^= 1
            link_inverters += 1
            net = netlist.resolve(netlist.pin(instance, "A"))
        else:
            raise Fault(f"chain {chain}: net {net} after {len(flops)} flops is driven by {cell} {instance}")
    flops.reverse()
    return flops, inverted, inverting_links


def enable_source(netlist, net, cache):
    """Returns the input port behind net through buffers and inverters, and the inversion, or what breaks the path."""
    path = []
    inverted = 0
    while True:
        if net in cache:
            source, behind = cache[net]
            result = (source, behind ^ inverted)
            break
        if net in netlist.inputs:
            result = (net, inverted)
            break
        if net not in netlist.driver:
            result = (f"undriven net {net}", inverted)
            break
        instance, _ = netlist.driver[net]
        cell = netlist.cells[instance][0]
        if INVERTER_CELL.match(cell):
            step = 1
        elif BUFFER_CELL.match(cell):
            step = 0
        else:
            result = (f"{cell} {instance}", inverted)
            break
        path.append((net, inverted))
        inverted ^= step
        net = netlist.resolve(netlist.pin(instance, "A"))
    source, total = result
    for step_net, before in path:
        cache[step_net] = (source, total ^ before)
    return result


def check(netlist):
    faults = []
    if "scan_out" not in netlist.output_bits:
        raise Fault("no scan_out port")
    chain_count = len(netlist.output_bits["scan_out"])

    chains = []
    visited = {}
    for chain in range(chain_count):
        try:
            chains.append((chain,) + trace_chain(netlist, chain, visited))
        except Fault as fault:
            faults.append(str(fault))

    scan_flops = sorted(name for name, (cell, _) in netlist.cells.items() if SCAN_CELL.match(cell))
    other_registers = sorted(name for name, (cell, _) in netlist.cells.items()
                             if REGISTER_CELL.match(cell) and not SCAN_CELL.match(cell))
    if other_registers:
        faults.append(f"{len(other_registers)} registers without scan, first {other_registers[0]}")
    off_chain = [name for name in scan_flops if name not in visited]
    if off_chain and len(chains) == chain_count:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")

    lengths = [len(flops) for _, flops, _, _ in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains unbalanced: lengths {min(lengths)} to {max(lengths)}")

    cache = {}
    enable_faults = []
    for name, (cell, _) in sorted(netlist.cells.items()):
        if SCAN_CELL.match(cell) or GATE_CELL.match(cell):
            source, inverted = enable_source(netlist, netlist.resolve(netlist.pin(name, "SCE")), cache)
            if source != "scan_en" or inverted:
                enable_faults.append(f"SCE of {cell} {name} comes from {'inverted ' if inverted else ''}{source}")
    if enable_faults:
        faults.append(f"{len(enable_faults)} scan enables not buffered from scan_en, first: {enable_faults[0]}")

    return chains, len(scan_flops), faults


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a routed netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table", required=True, help="chain, length and inversion, one chain a line")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
        chains, flop_count, faults = check(netlist)
    except (Fault, OSError, KeyError) as fault:
        print(f"scan trace: FAIL: {fault}")
        return 1

    lines = [f"netlist {arguments.netlist}", f"scan flops {flop_count}"]
    for chain, flops, inverted, inverting_links in chains:
        lines.append(f"chain {chain:2d}  flops {len(flops):5d}  inverted {inverted}  inverting links {inverting_links}"
                     f"  first {flops[0] if flops else '-'}  last {flops[-1] if flops else '-'}")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"scan trace: {'FAIL' if faults else 'PASS'}: {len(chains)} chains traced, {len(faults)} faults")
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(faults):]))
    if faults:
        return 1

    with open(arguments.table, "w") as file:
        for chain, flops, inverted, _ in chains:
            file.write(f"{chain} {len(flops)} {inverted}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
