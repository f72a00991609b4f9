#!/usr/bin/env python3
"""Scan chain check of one level's netlist or DEF.

Each chain is followed from its scan_in port through the test input (SCD) and
output of every scan flop, and through lockup latches (D to Q), to a scan_out
port. Buffers, delay cells and inverters on the way are passed, inverters
counted. A flop's clock is the root of its tree, found by tracing its CLK net
back through buffers, inverters and clock gates to a port or to a clock mux,
which roots a tree of its own. A partition instance passes a chain through its
own netlist, given with --partition, which is checked first.
"""
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[lh]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_MUX = re.compile(r"sg13g2_mux2")
FLOP = re.compile(r"sg13g2_(s?df|dfr)")

# the rtl names the capturing stage of rgn_sync and rgn_reset_sync first_stage
FIRST_STAGE = re.compile(r"(^|/)first_stage(\[|\$|$)")

SCAN_IN = re.compile(r"scan_in(\[(\d+)\])?$")
SCAN_OUT = re.compile(r"scan_out(\[(\d+)\])?$")


class Design:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = {}

    def add_port(self, name, direction, net):
        self.ports[name] = (direction, net)
        self.port_order.append(name)


# structural verilog

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def constant_bits(text):
    if "'" not in text:
        return [f"const:{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if base == 2:
        bits = digits
    elif re.fullmatch(r"[0-9a-fA-F]+", digits):
        bits = format(int(digits, base), "b")
    else:
        bits = "x" * len(digits) * {8: 3, 16: 4, 10: 4}[base]
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"const:{bit.lower()}" for bit in bits]


class VerilogReader:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise ValueError(f"expected {expected!r}, found {item[1]!r}")
        self.index += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def expression(self, widths):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if value == ")":
            return []
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        if value in widths and widths[value] is not None:
            msb, lsb = widths[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [value]


def read_verilog(paths):
    designs = {}
    for path in paths:
        with open(path) as handle:
            reader = VerilogReader(tokens(handle.read()))
        while reader.peek()[0] != "end":
            if reader.take()[1] != "module":
                continue
            design = Design(reader.take()[1])
            designs[design.name] = design
            widths = {}
            directions = {}
            order = []
            while reader.take()[1] != ";":
                pass
            assign_count = 0
            while reader.peek()[1] != "endmodule":
                keyword = reader.take()[1]
                if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                    span = reader.range()
                    while True:
                        name = reader.take()[1]
                        widths[name] = span
                        if keyword in ("input", "output", "inout"):
                            directions[name] = keyword
                            order.append(name)
                        if reader.take()[1] == ";":
                            break
                elif keyword == "assign":
                    target = reader.expression(widths)
                    reader.take("=")
                    source = reader.expression(widths)
                    reader.take(";")
                    for left, right in zip(target, source):
                        assign_count += 1
                        design.instances[f"assign#{assign_count}"] = ("assign", {"A": [right], "X": [left]})
                else:
                    master = keyword
                    if reader.peek()[1] == "#":
                        reader.take("#")
                        depth = 0
                        while True:
                            mark = reader.take()[1]
                            depth += mark == "("
                            depth -= mark == ")"
                            if depth == 0:
                                break
                    name = reader.take()[1]
                    reader.take("(")
                    pins = {}
                    while reader.peek()[1] != ")":
                        reader.take(".")
                        pin = reader.take()[1]
                        reader.take("(")
                        pins[pin] = reader.expression(widths)
                        reader.take(")")
                        if reader.peek()[1] == ",":
                            reader.take(",")
                    reader.take(")")
                    reader.take(";")
                    design.instances[name] = (master, pins)
            reader.take("endmodule")
            for name in order:
                span = widths[name]
                if span is None:
                    design.add_port(name, directions[name], name)
                    continue
                msb, lsb = span
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    design.add_port(f"{name}[{bit}]", directions[name], f"{name}[{bit}]")
    return designs


# def

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Design(re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    masters = {}
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[unescape(fields[1])] = fields[2]
    pins = defaultdict(dict)
    section = re.search(r"^PINS\b.*?;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = fields[fields.index("NET") + 1] if "NET" in fields else fields[1]
        direction = fields[fields.index("DIRECTION") + 1].lower() if "DIRECTION" in fields else "inout"
        design.add_port(unescape(fields[1]), direction, unescape(net))
    section = re.search(r"^NETS\b.*?;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        entry = entry.split("+")[0]
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = unescape(fields[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            if instance == "PIN":
                continue
            pins[unescape(instance)][unescape(pin)] = [net]
    for name, master in masters.items():
        design.instances[name] = (master, pins.get(name, {}))
    return design


# pin directions

def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    directions.setdefault(master, {})
                elif fields[0] == "PIN" and master:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = fields[1].lower()
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                    master = pin = None
    return directions


def bus_direction(table, pin):
    if pin in table:
        return table[pin]
    base = re.sub(r"\[\d+\]$", "", pin)
    return table.get(base)


class Netlist:
    """Drivers and loads of every net of one design."""

    def __init__(self, design, directions, partitions):
        self.design = design
        self.driver = {}
        self.loads = defaultdict(list)
        self.problems = []
        for port, (direction, net) in design.ports.items():
            if direction == "input":
                self.driver[net] = ("port", port)
            elif direction == "output":
                self.loads[net].append(("port", port))
        for name, (master, pins) in design.instances.items():
            if master == "assign":
                table = {"A": "input", "X": "output"}
            elif master in partitions:
                table = {port: direction for port, (direction, _) in partitions[master].design.ports.items()}
            elif master in directions:
                table = directions[master]
            else:
                self.problems.append(f"cell {master} of {name} has no pin directions")
                continue
            for pin, nets in pins.items():
                names = [pin] if len(nets) == 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                for bit_pin, net in zip(names, nets):
                    direction = bus_direction(table, bit_pin)
                    if net.startswith("const:"):
                        continue
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
                    elif direction == "input":
                        self.loads[net].append((name, bit_pin))

    def master(self, name):
        return self.design.instances[name][0]

    def net(self, instance, pin):
        master, pins = self.design.instances[instance]
        if pin in pins and len(pins[pin]) == 1:
            return pins[pin][0]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        return None

    def output(self, instance, pins):
        for pin in pins:
            net = self.net(instance, pin)
            if net is not None:
                return net
        return None


# clocks

def clock_root(netlist, net, memo, depth=0):
    """Root of the tree that drives a clock net, and whether it arrives inverted."""
    if net is None:
        return ("unconnected", False)
    if net.startswith("const:"):
        return ("constant " + net[6:], False)
    if net in memo:
        return memo[net]
    if depth > 200:
        return ("loop at " + net, False)
    driver = netlist.driver.get(net)
    if driver is None:
        root = ("undriven net " + net, False)
    elif driver[0] == "port":
        root = ("port " + driver[1], False)
    else:
        instance = driver[0]
        master = netlist.master(instance)
        if master == "assign" or BUFFER.match(master):
            root = clock_root(netlist, netlist.net(instance, "A"), memo, depth + 1)
        elif INVERTER.match(master):
            name, inverted = clock_root(netlist, netlist.net(instance, "A"), memo, depth + 1)
            root = (name, not inverted)
        elif CLOCK_GATE.match(master):
            root = clock_root(netlist, netlist.net(instance, "CLK"), memo, depth + 1)
        elif CLOCK_MUX.match(master):
            # a clock mux roots a tree: its inputs name it
            sources = [clock_root(netlist, netlist.net(instance, pin), memo, depth + 1)[0] for pin in ("A0", "A1")]
            root = (f"mux {instance} ({' or '.join(sources)})", False)
        else:
            root = (f"{master} {instance}/{driver[1]}", False)
    memo[net] = root
    return root


def describe(root):
    name, inverted = root
    return name + (" inverted" if inverted else "")


# chains

class Element:
    def __init__(self, kind, name, clock, flops=1, lockups=0, last=None, first=None, pins=None):
        self.kind = kind
        self.name = name
        self.clock = clock
        self.flops = flops
        self.lockups = lockups
        self.last = last or name
        self.first = first or name
        self.pins = pins
        self.instance = name
        self.inner = None


class Chain:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.end = None
        self.elements = []
        self.inversions = 0
        self.changes = []
        self.failures = []

    @property
    def length(self):
        return sum(element.flops for element in self.elements)

    @property
    def lockups(self):
        return sum(element.lockups + (element.kind == "latch") for element in self.elements)

    def registers(self):
        return [element for element in self.elements if element.kind != "latch"]


def port_index(pattern, name):
    match = pattern.match(name)
    if not match:
        return None
    return int(match.group(2)) if match.group(2) else 0


def scan_sinks(netlist, net, partitions):
    """Scan inputs that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "port":
                if SCAN_OUT.match(pin):
                    found.append(("out", pin, pin, inversions))
                continue
            master = netlist.master(instance)
            if master == "assign" or BUFFER.match(master):
                pending.append((netlist.net(instance, "X"), inversions))
            elif INVERTER.match(master):
                pending.append((netlist.net(instance, "Y"), inversions + 1))
            elif SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, pin, inversions))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif master in partitions and SCAN_IN.match(pin):
                found.append(("partition", instance, pin, inversions))
    return found


def follow_chains(netlist, partitions, report):
    clocks = {}
    chains = []
    owner = defaultdict(list)
    starts = sorted((port_index(SCAN_IN, port), port) for port, (direction, _) in netlist.design.ports.items()
                    if direction == "input" and SCAN_IN.match(port))
    for index, port in starts:
        chain = Chain(index, port)
        chains.append(chain)
        net = netlist.design.ports[port][1]
        current = None
        visited = set()
        while True:
            sinks = [sink for sink in scan_sinks(netlist, net, partitions) if sink[1] != current]
            if not sinks:
                chain.failures.append(f"chain {index} stops at net {net} after {current or port}")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[1] for sink in sinks[:4])
                chain.failures.append(f"chain {index} forks at net {net} into {names}")
                break
            kind, name, pin, inversions = sinks[0]
            chain.inversions += inversions
            if kind == "out":
                chain.end = name
                break
            if name in visited:
                chain.failures.append(f"chain {index} loops back to {name}")
                break
            visited.add(name)
            if kind == "flop":
                clock = clock_root(netlist, netlist.net(name, "CLK"), clocks)
                owner[name].append(index)
                net = netlist.output(name, ["Q"])
                out_pin = "Q"
                if net is None:
                    net = netlist.output(name, ["Q_N"])
                    out_pin = "Q_N"
                    chain.inversions += 1
                chain.elements.append(Element("flop", name, clock, pins=(pin, out_pin)))
            elif kind == "latch":
                gate_pin = "GATE_N" if netlist.net(name, "GATE_N") is not None else "GATE"
                clock = clock_root(netlist, netlist.net(name, gate_pin), clocks)
                chain.elements.append(Element("latch", name, clock, flops=0, pins=(pin, "Q")))
                net = netlist.output(name, ["Q"])
            else:
                inner = partitions[netlist.master(name)]
                inner_chain = inner.by_port.get(pin)
                if inner_chain is None or inner_chain.end is None:
                    chain.failures.append(f"chain {index} enters {name} at {pin}, whose own chain is broken")
                    break
                # the partition's clock ports lead to this level's trees
                first_clock = inner_chain.elements[0].clock if inner_chain.elements else ("none", False)
                last_clock = inner_chain.elements[-1].clock if inner_chain.elements else ("none", False)

                def outer(root):
                    if root[0].startswith("port "):
                        name_, inverted = clock_root(netlist, netlist.net(name, root[0][5:]), clocks)
                        return (name_, inverted != root[1])
                    return (f"{name}: {root[0]}", root[1])

                element = Element("partition", f"{name} {pin} to {inner_chain.end}", outer(last_clock),
                                  flops=inner_chain.length, lockups=inner_chain.lockups,
                                  last=f"{name}/{inner_chain.registers()[-1].last}" if inner_chain.registers() else name,
                                  first=f"{name}/{inner_chain.registers()[0].first}" if inner_chain.registers() else name,
                                  pins=(pin, inner_chain.end))
                element.first_clock = outer(first_clock)
                element.instance = name
                element.inner = inner_chain
                chain.inversions += inner_chain.inversions
                chain.elements.append(element)
                current = name
                net = netlist.net(name, inner_chain.end)
                if net is None:
                    chain.failures.append(f"chain {index} leaves {name} at an unconnected {inner_chain.end}")
                    break
                continue
            current = name
            if net is None:
                chain.failures.append(f"chain {index} stops at {name}, whose output is open")
                break
    return chains, owner


def judge_chain(chain):
    # clock changes between consecutive registers, and the latches between them
    previous = None
    latches = []
    for element in chain.elements:
        if element.kind == "latch":
            latches.append(element)
            continue
        if previous is not None:
            launch = previous.clock
            capture = getattr(element, "first_clock", element.clock)
            position = f"after {previous.last}"
            if launch != capture:
                if not latches:
                    chain.failures.append(f"chain {chain.index}: clock changes {position} from {describe(launch)} "
                                          f"to {describe(capture)} without a lockup latch")
                elif all(latch.clock == launch for latch in latches):
                    chain.changes.append(f"chain {chain.index}: clock changes {position} from {describe(launch)} "
                                         f"to {describe(capture)} through lockup {latches[0].name}")
                else:
                    chain.failures.append(f"chain {chain.index}: lockup {latches[0].name} {position} is clocked by "
                                          f"{describe(latches[0].clock)}, not the launching {describe(launch)}")
            elif latches:
                chain.changes.append(f"chain {chain.index}: lockup {latches[0].name} {position} within "
                                     f"{describe(launch)}")
        elif latches:
            chain.failures.append(f"chain {chain.index}: lockup {latches[0].name} before the first register")
        previous = element
        latches = []
    if latches:
        chain.changes.append(f"chain {chain.index}: lockup {latches[0].name} after the last register")
    registers = chain.registers()
    if not registers:
        chain.failures.append(f"chain {chain.index} holds no flop")
    elif FIRST_STAGE.search(registers[-1].last):
        chain.failures.append(f"chain {chain.index} ends on the synchronizer stage {registers[-1].last}")
    expected = chain.start.replace("scan_in", "scan_out")
    if chain.end is not None and chain.end != expected:
        chain.failures.append(f"chain {chain.index} leaves at {chain.end}, not {expected}")


class Analysis:
    def __init__(self, netlist, chains, owner):
        self.netlist = netlist
        self.design = netlist.design
        self.chains = chains
        self.owner = owner
        self.by_port = {chain.start: chain for chain in chains}


def analyse(design, directions, partitions):
    netlist = Netlist(design, directions, partitions)
    chains, owner = follow_chains(netlist, partitions, None)
    for chain in chains:
        judge_chain(chain)
    return Analysis(netlist, chains, owner)


def level_report(analysis, expected_chains, tolerance, prefix=""):
    lines = []
    failures = 0

    def note(text, failed=False):
        nonlocal failures
        lines.append(("FAIL " if failed else "") + prefix + text)
        failures += failed

    for problem in analysis.netlist.problems:
        note(problem, True)
    chains = analysis.chains
    total = len(chains)
    note(f"{total} chains (expected {expected_chains})", total != expected_chains)
    for chain in chains:
        kinds = defaultdict(int)
        for element in chain.elements:
            kinds[element.kind] += 1
        through = f", through {kinds['partition']} partition" if kinds["partition"] else ""
        registers = chain.registers()
        last = registers[-1].last if registers else "none"
        note(f"chain {chain.index}: {chain.start} to {chain.end or 'nowhere'}, {chain.length} flops, "
             f"{chain.lockups} lockups, {chain.inversions} inversions{through}, last {last}")
        for change in chain.changes:
            note(change)
        for failure in chain.failures:
            note(failure, True)

    # every scan flop on exactly one chain
    scan_flops = [name for name, (master, _) in analysis.design.instances.items() if SCAN_FLOP.match(master)]
    plain = [name for name, (master, _) in analysis.design.instances.items()
             if FLOP.match(master) and not SCAN_FLOP.match(master)]
    missing = [name for name in scan_flops if not analysis.owner.get(name)]
    shared = [name for name in scan_flops if len(analysis.owner.get(name, [])) > 1]
    note(f"{len(scan_flops)} scan flops: {len(scan_flops) - len(missing) - len(shared)} on one chain, "
         f"{len(missing)} on none, {len(shared)} on several", bool(missing or shared))
    for name in missing[:10]:
        note(f"scan flop {name} is on no chain", True)
    for name in shared[:10]:
        note(f"scan flop {name} is on chains {analysis.owner[name]}", True)
    if plain:
        note(f"{len(plain)} flops without scan, such as {plain[0]}")

    # clock trees of the scan flops
    trees = defaultdict(int)
    memo = {}
    for name in scan_flops:
        trees[describe(clock_root(analysis.netlist, analysis.netlist.net(name, "CLK"), memo))] += 1
    for tree, count in sorted(trees.items(), key=lambda item: -item[1]):
        note(f"clock {tree}: {count} scan flops")

    # balance among the chains of this level's own logic
    own = [chain.length for chain in chains if not any(element.kind == "partition" for element in chain.elements)]
    if own:
        shortest, longest = min(own), max(own)
        ratio = longest / shortest if shortest else float("inf")
        note(f"balance of {len(own)} chains: {shortest} to {longest} flops, max/min {ratio:.3f} "
             f"(limit {1 + tolerance:.2f})", ratio > 1 + tolerance)
    return lines, failures


def write_header(path, chains):
    lengths = ", ".join(str(chain.length) for chain in chains)
    inversions = ", ".join(str(chain.inversions % 2) for chain in chains)
    ends = ", ".join(str(port_index(SCAN_OUT, chain.end)) if chain.end else "-1" for chain in chains)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inversions}}};\n")
        handle.write(f"localparam int CHAIN_END [CHAINS] = '{{{ends}}};\n")


def load(path, module, lef_directions):
    if path.endswith(".def"):
        return read_def(path)
    designs = read_verilog([path])
    if module not in designs:
        raise ValueError(f"{path} holds no module {module}")
    return designs[module]


def default_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    return [os.path.join(kit, "sg13g2_stdcell/lef/sg13g2_stdcell.lef")] + \
        sorted(glob.glob(os.path.join(kit, "sg13g2_sram/lef/*.lef")))


def main():
    parser = argparse.ArgumentParser(description="Checks the scan chains of a netlist or DEF.")
    parser.add_argument("design", help="netlist (.v) or DEF of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the level's ports")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or DEF of a partition that the level instantiates")
    parser.add_argument("--partition-chains", action="append", default=[], metavar="MODULE=N")
    parser.add_argument("--lef", action="append", help="LEF for pin directions (default: the kit's cells and SRAMs)")
    parser.add_argument("--tolerance", type=float, default=0.15, help="allowed max/min length less one")
    parser.add_argument("--header", help="SystemVerilog include with the chain lengths, for the testbench")
    arguments = parser.parse_args()

    directions = read_lef_directions(arguments.lef or default_lefs())
    expected = dict(item.split("=") for item in arguments.partition_chains)
    failures = 0
    partitions = {}
    for item in arguments.partition:
        module, path = item.split("=", 1)
        if not os.path.exists(path):
            print(f"FAIL partition {module}: {path} is missing")
            failures += 1
            continue
        analysis = analyse(load(path, module, directions), directions, {})
        partitions[module] = analysis
        lines, failed = level_report(analysis, int(expected.get(module, len(analysis.chains))),
                                     arguments.tolerance, prefix=f"{module}: ")
        print("\n".join(lines))
        failures += failed

    if not os.path.exists(arguments.design):
        print(f"FAIL {arguments.design} is missing")
        print("FAIL")
        return 1
    design = load(arguments.design, arguments.top, directions)
    analysis = analyse(design, directions, partitions)
    lines, failed = level_report(analysis, arguments.chains, arguments.tolerance, prefix=f"{arguments.top}: ")
    print("\n".join(lines))
    failures += failed
    if analysis.chains:
        lengths = [chain.length for chain in analysis.chains]
        print(f"{arguments.top}: all {len(lengths)} chains {min(lengths)} to {max(lengths)} flops")
    if arguments.header:
        write_header(arguments.header, analysis.chains)
    print("PASS" if failures == 0 else "FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
