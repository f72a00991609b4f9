#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_scan  # noqa: E402


def def_name(name):
    return name.replace("/", "\\/").replace("[", "\\[").replace("]", "\\]")


def tree_name(root):
    name, inverted = root
    if name.startswith("mux "):
        instance = name.split()[1]
        if instance.endswith("/u_cell"):
            instance = instance[:-len("/u_cell")]
        name = f"the tree of {instance}"
    elif name.startswith("port "):
        name = f"the tree of port {name[5:]}"
    return name + (", inverted" if inverted else "")


# flops and latches in shift order, partitions expanded
def cells(chain, prefix=""):
    for element in chain.elements:
        if element.kind == "partition":
            yield from cells(element.inner, prefix + element.instance + "/")
        else:
            yield prefix, element


# each lockup latch with its bit position and the flops on either side
def lockups(chain):
    found = []
    sequence = list(cells(chain))
    position = 0
    for index, (place, element) in enumerate(sequence):
        if element.kind != "latch":
            position += 1
            continue
        before = next(((p, e) for p, e in reversed(sequence[:index]) if e.kind != "latch"), None)
        after = next(((p, e) for p, e in sequence[index + 1:] if e.kind != "latch"), None)
        found.append((place + element.name, element, position, before, after))
    return found


def scan_section(chains):
    lines = [f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain_{chain.index}")
        lines.append(f"    + PARTITION chain_{chain.index}")
        lines.append(f"    + START PIN {chain.start}")
        lines.append("    + ORDERED")
        for element in chain.elements:
            in_pin, out_pin = element.pins
            entry = f"      {def_name(element.instance)} ( IN {in_pin} ) ( OUT {out_pin} )"
            lines.append(f"{entry} ( BITS {element.flops} )")
        lines.append(f"    + STOP PIN {chain.end} ;")
    lines.append("END SCANCHAINS")
    return "\n".join(lines) + "\n"


def write_def(path, top, chains):
    header = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {top} ;"]
    with open(path, "w") as handle:
        handle.write("\n".join(header) + "\n\n" + scan_section(chains) + "\nEND DESIGN\n")


# the routed def with the chains added, for the layout tool to read back
def write_readback(path, routed_def, chains):
    with open(routed_def) as handle:
        text = handle.read()
    if "\nSCANCHAINS " in text or "\nEND DESIGN" not in text:
        raise ValueError(f"{routed_def} already holds scan chains or has no END DESIGN")
    with open(path, "w") as handle:
        handle.write(text.replace("\nEND DESIGN", "\n" + scan_section(chains) + "\nEND DESIGN", 1))


def write_text(path, top, netlist_name, analysis, partitions):
    chains = analysis.chains
    design = analysis.design
    own_flops = sum(1 for master, _ in design.instances.values() if check_scan.SCAN_FLOP.match(master))
    lines = [f"{top} scan chains", "", f"Netlist {netlist_name}, {len(chains)} chains, {own_flops} scan flops "
             f"in {top} itself."]
    for module, inner in partitions.items():
        count = sum(1 for master, _ in design.instances.values() if master == module)
        lines[-1] += f" {count} instances of {module} hold {sum(c.length for c in inner.chains)} scan flops each."
    lines += ["Bits are counted from scan_in, so bit 1 is the flop nearest scan_in and the last bit is the flop",
              "nearest scan_out. A lockup latch adds no bit. Inversions are the inverters and inverted outputs",
              "between scan_in and scan_out.", ""]

    lines.append("chain  scan_in        scan_out        length  inversions  lockup latches  through")
    for chain in chains:
        through = ", ".join(f"{e.instance} ({e.pins[0]} to {e.pins[1]})"
                            for e in chain.elements if e.kind == "partition") or "-"
        lines.append(f"{chain.index:<6} {chain.start:<14} {chain.end:<15} {chain.length:<7} "
                     f"{chain.inversions:<11} {chain.lockups:<15} {through}")
    lines.append("")

    lines.append("Lockup latches")
    latches = [(chain, latch) for chain in chains for latch in lockups(chain)]
    if not latches:
        lines.append("none")
    for chain, (name, element, position, before, after) in latches:
        start = f"{before[0]}{before[1].name} (bit {position})" if before else chain.start
        end = f"{after[0]}{after[1].name} (bit {position + 1})" if after else chain.end
        lines.append(f"chain {chain.index}: {name} ({design_master(analysis, partitions, name)}), "
                     f"clocked by {tree_name(element.clock)}, between {start} on "
                     f"{tree_name(before[1].clock) if before else 'the scan_in port'} and {end} on "
                     f"{tree_name(after[1].clock) if after else 'the scan_out port'}")
    lines.append("")

    passing = [(chain, element) for chain in chains for element in chain.elements if element.kind == "partition"]
    if passing:
        lines.append("Chains through partitions")
        for chain, element in passing:
            lines.append(f"chain {chain.index} passes through {element.instance} from its {element.pins[0]} to "
                         f"{element.pins[1]} ({element.inner.length} flops, partition chain {element.inner.index})")
        lines.append("")

    lines.append("Cell order")
    for chain in chains:
        lines.append(f"chain {chain.index} ({chain.start} to {chain.end}, {chain.length} flops)")
        position = 0
        for prefix, element in cells(chain):
            master = design_master(analysis, partitions, prefix + element.name)
            in_pin, out_pin = element.pins
            if element.kind == "latch":
                lines.append(f"  lockup {prefix}{element.name} {master} {in_pin} {out_pin}")
                continue
            position += 1
            lines.append(f"  {position} {prefix}{element.name} {master} {in_pin} {out_pin}")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def design_master(analysis, partitions, path):
    design = analysis.design
    if path in design.instances:
        return design.instances[path][0]
    instance, _, rest = path.partition("/")
    module = design.instances[instance][0]
    return partitions[module].design.instances[rest][0]


def main():
    parser = argparse.ArgumentParser(description="Writes the scan description of a level's routed netlist.")
    parser.add_argument("design", help="netlist (.v) of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--partition-chains", action="append", default=[], metavar="MODULE=N")
    parser.add_argument("--tolerance", type=float, default=0.15)
    parser.add_argument("--out", required=True, help="folder for <top>_scan.def and <top>_scan.txt")
    parser.add_argument("--def", dest="routed_def", help="routed DEF of the level, for --readback")
    parser.add_argument("--readback", help="copy of the routed DEF with the chains added")
    arguments = parser.parse_args()
    if arguments.readback and not arguments.routed_def:
        parser.error("--readback needs --def")

    os.makedirs(arguments.out, exist_ok=True)
    def_path = os.path.join(arguments.out, f"{arguments.top}_scan.def")
    text_path = os.path.join(arguments.out, f"{arguments.top}_scan.txt")
    for path in (def_path, text_path):
        if os.path.exists(path):
            os.remove(path)

    # the description is written only from chains that pass the chain check
    directions = check_scan.read_lef_directions(check_scan.default_lefs())
    expected = dict(item.split("=") for item in arguments.partition_chains)
    failures = []
    partitions = {}
    for item in arguments.partition:
        module, path = item.split("=", 1)
        if not os.path.exists(path):
            failures.append(f"partition {module}: {path} is missing")
            continue
        inner = check_scan.analyse(check_scan.load(path, module, directions), directions, {})
        partitions[module] = inner
        lines, _ = check_scan.level_report(inner, int(expected.get(module, len(inner.chains))),
                                           arguments.tolerance, prefix=f"{module}: ")
        failures += [line[5:] for line in lines if line.startswith("FAIL ")]
    if not os.path.exists(arguments.design):
        failures.append(f"{arguments.design} is missing")
    else:
        analysis = check_scan.analyse(check_scan.load(arguments.design, arguments.top, directions), directions,
                                      partitions)
        lines, _ = check_scan.level_report(analysis, arguments.chains, arguments.tolerance,
                                           prefix=f"{arguments.top}: ")
        failures += [line[5:] for line in lines if line.startswith("FAIL ")]
        for chain in analysis.chains:
            if chain.end is None or any(element.pins is None for element in chain.elements):
                failures.append(f"{arguments.top}: chain {chain.index} is not complete")
    if failures:
        for line in failures[:20]:
            print(f"FAIL {line}")
        print(f"FAIL no scan description written for {arguments.top}")
        return 1

    write_def(def_path, arguments.top, analysis.chains)
    if arguments.readback:
        write_readback(arguments.readback, arguments.routed_def, analysis.chains)
    write_text(text_path, arguments.top, os.path.basename(arguments.design), analysis, partitions)
    lengths = [chain.length for chain in analysis.chains]
    print(f"{arguments.top}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain.lockups for chain in analysis.chains)} lockup latches, in {def_path} and {text_path}")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
