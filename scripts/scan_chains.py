#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "module", "endmodule", "assign"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unreadable text {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def statements(text):
    current = []
    for kind, value, line in tokens(text):
        current.append((kind, value, line))
        if value == ";" or (kind == "name" and value == "endmodule"):
            yield current
            current = []
    if current:
        raise NetlistError(f"line {current[0][2]}: statement without an end")


# CELL MODELS
# Port directions come from the models that the simulation reads. A cell with
# one input and one output is a buffer or an inverter when its model reduces to
# the input or its complement.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        self.sequential = False

    def kind(self):
        if self.sequential and "SI" in self.inputs and "SE" in self.inputs and len(self.outputs) == 1:
            return "scan_flop"
        if "GCLK" in self.outputs and "CLK" in self.inputs:
            return "clock_gate"
        if self.sequential:
            return "sequential"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            expression = self.resolve(self.outputs[0])
            if expression == self.inputs[0]:
                return "buffer"
            if expression in (f"~{self.inputs[0]}", f"~({self.inputs[0]})"):
                return "inverter"
        return "logic"

    def resolve(self, name, depth=0):
        expression = self.assigns.get(name, name)
        if depth > 8 or expression == name:
            return expression
        if re.fullmatch(r"~?\(?[A-Za-z_]\w*\)?", expression):
            inner = re.sub(r"[~()]", "", expression)
            resolved = self.resolve(inner, depth + 1)
            if expression.startswith("~"):
                return resolved[1:] if resolved.startswith("~") else f"~{resolved}"
            return resolved
        return expression


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            cell = Cell(match.group(1))
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;)]*?)(?=[;)]|\b(?:input|output|inout)\b)", body):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for word in re.findall(r"[A-Za-z_]\w*", names):
                    if word not in KEYWORDS:
                        (cell.inputs if declaration.group(1) == "input" else cell.outputs).append(word)
            for assign in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
                cell.assigns[assign.group(1)] = assign.group(2).strip()
            cell.sequential = bool(re.search(r"\balways\b", body))
            cells[cell.name] = cell
    return cells


# NETLIST
class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.aliases = 0


# A bit of an escaped vector keeps the space that ends its name, so that it
# differs from an escaped scalar whose name holds the brackets.
def bit_name(base, index):
    return f"{base} [{index}]" if base.startswith("\\") else f"{base}[{index}]"


def bit_names(base, bounds):
    if bounds is None:
        return [base]
    high, low = bounds
    step = -1 if high >= low else 1
    return [bit_name(base, index) for index in range(high, low + step, step)]


def parse_range(items, position):
    if position < len(items) and items[position][1] == "[":
        try:
            high = int(items[position + 1][1])
            assert items[position + 2][1] == ":"
            low = int(items[position + 3][1])
            assert items[position + 4][1] == "]"
        except (IndexError, ValueError, AssertionError):
            raise NetlistError(f"line {items[position][2]}: unreadable range")
        return (high, low), position + 5
    return None, position


def parse_reference(items, position, netlist):
    # One net reference: name, name[bit], {a, b, ...} or a constant. Returns a
    # list of bit names, most significant first.
    kind, value, line = items[position]
    if value == "{":
        bits = []
        position += 1
        while True:
            more, position = parse_reference(items, position, netlist)
            bits.extend(more)
            if items[position][1] == ",":
                position += 1
            elif items[position][1] == "}":
                return bits, position + 1
            else:
                raise NetlistError(f"line {items[position][2]}: unreadable concatenation")
    if kind == "number":
        width, _, digits = value.partition("'")
        if not digits:
            raise NetlistError(f"line {line}: unsized constant {value}")
        return [f"const:{digits[1:] if digits[0] in 'sS' else digits}"] * int(width or 1), position + 1
    if kind not in ("name", "escaped"):
        raise NetlistError(f"line {line}: unexpected {value!r} in a connection")
    base = value
    position += 1
    if position < len(items) and items[position][1] == "[":
        if items[position + 2][1] != "]":
            raise NetlistError(f"line {line}: part select of {base} not handled")
        return [bit_name(base, int(items[position + 1][1]))], position + 3
    if base in netlist.vectors:
        return bit_names(base, netlist.vectors[base]), position
    return [base], position


def read_netlist(path, top, cells):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    ended = False
    for items in statements(text):
        head = items[0][1]
        line = items[0][2]
        try:
            if ended:
                raise NetlistError(f"line {line}: text after the end of module {top}")
            if head == "module":
                if netlist.top is not None or items[1][1] != top:
                    raise NetlistError(f"line {line}: module {items[1][1]} (only a flat {top} is read)")
                netlist.top = top
            elif head == "endmodule":
                ended = True
            elif head in ("input", "output", "inout", "wire"):
                bounds, position = parse_range(items, 1)
                for kind, value, _ in items[position:-1]:
                    if value == ",":
                        continue
                    if kind not in ("name", "escaped"):
                        raise NetlistError(f"line {line}: unreadable declaration")
                    if bounds is not None:
                        netlist.vectors[value] = bounds
                    if head != "wire":
                        for bit in bit_names(value, bounds):
                            netlist.ports[bit] = head
                            if head == "input":
                                netlist.drivers[bit].append(("port", bit))
                            else:
                                netlist.loads[bit].append(("port", bit))
            elif head == "assign":
                equal = [item[1] for item in items].index("=")
                left, position = parse_reference(items, 1, netlist)
                if position != equal:
                    raise NetlistError(f"line {line}: unreadable assignment")
                right, position = parse_reference(items, equal + 1, netlist)
                if items[position][1] != ";" or len(left) != len(right):
                    raise NetlistError(f"line {line}: unreadable assignment")
                # An assignment joins two nets: it is kept as a buffer without a cell.
                for target, source in zip(left, right):
                    name = f"assign:{netlist.aliases}"
                    netlist.aliases += 1
                    netlist.instances[name] = ("assign", {"A": source, "Y": target})
                    netlist.drivers[target].append((name, "Y"))
                    if not source.startswith("const:"):
                        netlist.loads[source].append((name, "A"))
            elif items[0][0] in ("name", "escaped") and len(items) > 2 and items[2][1] == "(":
                cell_name, instance = head, items[1][1]
                if cell_name not in cells:
                    raise NetlistError(f"line {line}: cell {cell_name} has no model")
                cell = cells[cell_name]
                pins = {}
                position = 3
                while items[position][1] != ")":
                    if items[position][1] == ",":
                        position += 1
                        continue
                    if items[position][1] != "." or items[position + 2][1] != "(":
                        raise NetlistError(f"line {line}: only named connections are read")
                    pin = items[position + 1][1]
                    position += 3
                    if items[position][1] == ")":
                        position += 1
                        continue
                    bits, position = parse_reference(items, position, netlist)
                    if items[position][1] != ")":
                        raise NetlistError(f"line {line}: unreadable connection of {instance}.{pin}")
                    position += 1
                    if pin in cell.outputs:
                        direction = "output"
                    elif pin in cell.inputs:
                        direction = "input"
                    else:
                        raise NetlistError(f"line {line}: {cell_name} has no pin {pin}")
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pin_bit = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                        pins[pin_bit] = bit
                        if bit.startswith("const:"):
                            continue
                        if direction == "output":
                            netlist.drivers[bit].append((instance, pin_bit))
                        else:
                            netlist.loads[bit].append((instance, pin_bit))
                if items[position + 1][1] != ";":
                    raise NetlistError(f"line {line}: unreadable end of instance {instance}")
                if instance in netlist.instances:
                    raise NetlistError(f"line {line}: instance {instance} twice")
                netlist.instances[instance] = (cell_name, pins)
            else:
                raise NetlistError(f"line {line}: unparsed statement starting {head!r}")
        except (IndexError, ValueError):
            raise NetlistError(f"line {line}: unreadable statement starting {head!r}")
    if netlist.top is None or not ended:
        raise NetlistError(f"no complete module {top}")
    return netlist


# TRACE
class Tracer:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kinds = {name: cell.kind() for name, cell in cells.items()}
        self.kinds["assign"] = "buffer"
        self.roots = {}

    def kind(self, instance):
        return self.kinds[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def output_pin(self, instance):
        cell_name = self.netlist.instances[instance][0]
        return "Y" if cell_name == "assign" else self.cells[cell_name].outputs[0]

    def input_pin(self, instance):
        cell_name = self.netlist.instances[instance][0]
        return "A" if cell_name == "assign" else self.cells[cell_name].inputs[0]

    def next_stops(self, net, scan_out):
        # Scan inputs and scan output ports reached from a net through buffers
        # and inverters, each with the inverters passed on the way. Other
        # output ports are functional loads of the flop.
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads[net]:
                if instance == "port":
                    if re.fullmatch(rf"{scan_out}\[\d+\]", pin):
                        found.append(("port", pin, inversions))
                    continue
                kind = self.kind(instance)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif kind in ("buffer", "inverter"):
                    output = self.pin_net(instance, self.output_pin(instance))
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
        return found

    def source(self, net, limit=256):
        # Port or cell behind a net, through buffers, inverters and clock gates.
        # Returns the root and the inverters passed.
        key = net
        path = []
        inversions = 0
        root = None
        for _ in range(limit):
            if net in self.roots:
                root, more = self.roots[net]
                inversions += more
                break
            drivers = self.netlist.drivers.get(net, [])
            if net is None or net.startswith("const:"):
                root = f"constant {net}"
                break
            if len(drivers) != 1:
                root = f"{len(drivers)} drivers on {net}"
                break
            instance, pin = drivers[0]
            if instance == "port":
                root = pin
                break
            kind = self.kind(instance)
            path.append((net, inversions))
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.pin_net(instance, self.input_pin(instance))
            elif kind == "clock_gate":
                net = self.pin_net(instance, "CLK")
            else:
                root = f"{self.netlist.instances[instance][0]} {instance}"
                break
        else:
            root = f"no root within {limit} cells of {key}"
        for visited, before in path:
            self.roots[visited] = (root, inversions - before)
        return root, inversions


def chain_ranges(text):
    chains = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chains.update(range(int(first), int(last or first) + 1))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--clock", action="append", required=True, help="PORT=CHAINS, such as dsp_clk=0-15")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    faults = []
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit(status)

    # READ
    try:
        cells = read_models(arguments.models)
        netlist = read_netlist(arguments.netlist, arguments.top, cells)
    except OSError as error:
        say(f"ERROR {error}")
        say("SCAN CHAIN TRACE FAILED")
        finish(1)
    except NetlistError as error:
        say(f"ERROR {arguments.netlist}: {error}")
        say("SCAN CHAIN TRACE FAILED")
        finish(1)
    tracer = Tracer(netlist, cells)
    scan_flops = sorted(name for name, (cell_name, _) in netlist.instances.items()
                        if cell_name != "assign" and tracer.kinds[cell_name] == "scan_flop")
    plain_flops = sorted(name for name, (cell_name, _) in netlist.instances.items()
                         if cell_name != "assign" and tracer.kinds[cell_name] == "sequential")
    say(f"netlist {arguments.netlist}")
    say(f"{len(netlist.instances) - netlist.aliases} cells, {len(scan_flops)} scan flip-flops, "
        f"{len(plain_flops)} other sequential cells")

    expected_clock = {}
    clock_names = []
    for entry in arguments.clock:
        port, _, chains = entry.partition("=")
        clock_names.append(port)
        for chain in chain_ranges(chains):
            expected_clock[chain] = port

    chain_count = sum(1 for bit, direction in netlist.ports.items()
                      if direction == "input" and re.fullmatch(rf"{arguments.scan_in}\[\d+\]", bit))
    if chain_count == 0:
        faults.append(f"no {arguments.scan_in} port")
    if set(expected_clock) != set(range(chain_count)):
        faults.append(f"{chain_count} {arguments.scan_in} ports, clocks given for chains {sorted(expected_clock)}")

    # CHAINS
    member_of = {}
    results = []
    for chain in range(chain_count):
        net = f"{arguments.scan_in}[{chain}]"
        length = 0
        inversions = 0
        link_inverters = 0
        clocks = set()
        ended = None
        while ended is None:
            stops = tracer.next_stops(net, arguments.scan_out)
            if len(stops) != 1:
                ended = f"{'branches' if stops else 'stops'} after {length} flops at net {net}"
                break
            kind, what, passed = stops[0]
            inversions += passed
            link_inverters += passed
            if kind == "port":
                ended = what
                break
            if what in member_of:
                ended = f"meets {what} again (chain {member_of[what]})"
                break
            member_of[what] = chain
            length += 1
            cell = cells[netlist.instances[what][0]]
            output = cell.outputs[0]
            inversions += output.endswith("N")
            root, clock_inversions = tracer.source(tracer.pin_net(what, "CLK"))
            clocks.add((root, clock_inversions % 2))
            net = tracer.pin_net(what, output)
            if net is None:
                ended = f"{output} of {what} unconnected"
        fault = None
        if ended != f"{arguments.scan_out}[{chain}]":
            fault = f"chain {chain} {ended}"
        elif len(clocks) != 1:
            fault = f"chain {chain} on several clocks: {sorted(clocks)}"
        else:
            root, clock_inversions = next(iter(clocks))
            if root != expected_clock.get(chain) or clock_inversions:
                fault = f"chain {chain} clocked from {root}{' inverted' if clock_inversions else ''}, expected {expected_clock.get(chain)}"
        if fault:
            faults.append(fault)
        clock = next(iter(clocks))[0] if len(clocks) == 1 else ("mixed" if clocks else "none")
        results.append((chain, clock, length, inversions, link_inverters, fault))

    # FLOPS OFF THE CHAINS AND SCAN ENABLES
    off_chain = [name for name in scan_flops if name not in member_of]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flip-flops on no chain, such as {', '.join(off_chain[:3])}")
    wrong_enable = []
    for name in scan_flops:
        root, enable_inversions = tracer.source(tracer.pin_net(name, "SE"))
        if root != arguments.scan_enable or enable_inversions % 2:
            wrong_enable.append(f"{name} ({root})")
    if wrong_enable:
        faults.append(f"{len(wrong_enable)} scan enables not driven by {arguments.scan_enable}, such as {', '.join(wrong_enable[:3])}")
    multiple = [net for net, drivers in netlist.drivers.items() if len(drivers) > 1]
    if multiple:
        faults.append(f"{len(multiple)} nets with several drivers, such as {', '.join(multiple[:3])}")

    # REPORT
    say()
    say(f"{'chain':>5} {'clock':<10} {'length':>6} {'inversions':>10} {'link inverters':>14}  result")
    for chain, clock, length, inversions, link_inverters, fault in results:
        say(f"{chain:>5} {clock:<10} {length:>6} {inversions:>10} {link_inverters:>14}  {'FAULT' if fault else 'traced'}")
    say()
    say(f"{len(member_of)} of {len(scan_flops)} scan flip-flops on {chain_count} chains")
    if plain_flops:
        groups = defaultdict(int)
        for name in plain_flops:
            groups[re.sub(r"\[\d+\]", "", name.lstrip("\\")).rsplit(".", 1)[0]] += 1
        listed = [f"{group} ({count})" for group, count in sorted(groups.items())]
        more = f" and {len(listed) - 8} more groups" if len(listed) > 8 else ""
        say(f"sequential cells off the chains: {len(plain_flops)}, in {', '.join(listed[:8])}{more}")
    for fault in faults:
        say(f"FAULT {fault}")

    # BENCH CONSTANTS
    if not faults:
        with open(arguments.include, "w") as handle:
            handle.write("// Written by scripts/scan_chains.py from the traced netlist.\n")
            handle.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(result[2]) for result in results)}}};\n")
            handle.write(f"localparam int CHAIN_INVERSIONS [CHAIN_COUNT] = '{{{', '.join(str(result[3]) for result in results)}}};\n")
            handle.write(f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{{{', '.join(str(clock_names.index(result[1])) for result in results)}}};\n")
            handle.write(f"localparam int LONGEST_CHAIN = {max(result[2] for result in results)};\n")
    say("SCAN CHAIN TRACE FAILED" if faults else "SCAN CHAIN TRACE PASSED")
    finish(1 if faults else 0)


if __name__ == "__main__":
    main()
