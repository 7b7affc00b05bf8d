"""Scan chain lists and a broken netlist"""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\S+)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"chains: {message}")


# Read the stitch report
# Each chain is a line 'chain IN OUT DOMAIN LENGTH' followed by its flops.
def read_report(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("chain "):
            fields = line.split()
            match = re.fullmatch(r"scan_in\[(\d+)\]", fields[1]) if len(fields) == 5 else None
            if not match or not fields[4].isdigit():
                fail(f"{path}:{number}: unparsed chain line: {line}")
            chains.append({"index": int(match.group(1)), "out": fields[2], "domain": fields[3],
                           "length": int(fields[4]), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        elif line.strip():
            fail(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        fail(f"{path}: no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: scan_in[{chain['index']}] lists {len(chain['flops'])} flops, its line says {chain['length']}")
    return chains


# Verilog name of a database instance
# The database escapes brackets with a backslash; Verilog escapes the whole name.
def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain


# Chain list for the harness: index, domain, length
def write_list(arguments):
    chains = read_report(arguments.report)
    with open(arguments.output, "w") as stream:
        for chain in chains:
            stream.write(f"{chain['index']} {chain['domain']} {chain['length']}\n")
    print(f"chains: {len(chains)} chains, {sum(c['length'] for c in chains)} flops in {arguments.report}")


# Count scan flops in a netlist, less the unused spares
# An unused spare is a flop named spare_* whose CLK and SI nets are driven by a tie cell
# (TIEHI*, TIELO*): it is on no clock and no chain by design. A used spare, or a flop of
# another name whose clock is tied, counts as a scan flop, so the flush fails on it.
# Prints the scan flops that count and the unused spares left out; a note on stderr names
# the flops with a tied clock that count.
def count_flops(arguments):
    text = open(arguments.netlist).read()
    instances = []
    ties = set()
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3)) if net}
        instances.append((cell, name, pins))
        if TIE_CELL.match(cell):
            ties.update(net for pin, net in pins.items() if pin in ("H", "L"))
    flops = [(name, pins) for cell, name, pins in instances if SCAN_FLOP.match(f"{cell} {name} (")]
    if len(flops) != len(SCAN_FLOP.findall(text)):
        fail(f"{arguments.netlist}: {len(SCAN_FLOP.findall(text))} scan flops, {len(flops)} of them read with their pins")
    unused = [name for name, pins in flops
              if name.startswith("spare_") and pins.get("CLK") in ties and pins.get("SI") in ties]
    left_out = set(unused)
    tied = [name for name, pins in flops if pins.get("CLK") in ties and name not in left_out]
    if tied:
        print(f"chains: {len(tied)} scan flops with a tie-driven CLK are no unused spare and count, "
              f"such as {tied[:3]}", file=sys.stderr)
    print(len(flops) - len(unused), len(unused))


# Rename instances that share a net's name
# Verilog gives nets and instances one name space, and Verilator refuses a
# netlist where they meet. Only instance names change, so no connection does.
def rename_clashes(arguments):
    text = open(arguments.netlist).read()
    nets = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, flags=re.M))
    renamed = []

    def rename(match):
        name = match.group(2)
        if name not in nets:
            return match.group(0)
        renamed.append(name)
        new = name + "_cell " if name.startswith("\\") else name + "_cell"
        return match.group(1) + new + match.group(3)

    text = re.sub(r"^(\s*[A-Za-z]\w*\s+)(\\\S+|\w+)(\s+\()", rename, text, flags=re.M)
    with open(arguments.output, "w") as stream:
        stream.write(text)
    print(f"chains: renamed {len(renamed)} instances that share a net's name, such as {renamed[:3]}")


# Cut one link: tie the scan input of a flop in the middle of a chain to 0
def cut_link(arguments):
    chains = read_report(arguments.report)
    chain = max(chains, key=lambda c: c["length"])
    victim = chain["flops"][chain["length"] // 2]
    text = open(arguments.netlist).read()
    match = re.search(r"^\s*SDF\S+\s+" + re.escape(verilog_name(victim)) + r"\s+\(", text, flags=re.M)
    if not match:
        fail(f"flop {victim} of scan_in[{chain['index']}] is not in {arguments.netlist}")
    start = match.start()
    end = text.index(");", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SI\(([^()]*)\)", ".SI(1'b0)", instance)
    if count != 1:
        fail(f"flop {victim} has {count} SI connections")
    with open(arguments.output, "w") as stream:
        stream.write(text[:start] + cut + text[end:])
    print(f"chains: cut the scan input of {victim}, flop {chain['length'] // 2 + 1} of {chain['length']} "
          f"in scan_in[{chain['index']}]")


def main():
    parser = argparse.ArgumentParser(description="Scan chain lists for the flush test")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("report")
    listing.add_argument("output")
    listing.set_defaults(run=write_list)
    counting = commands.add_parser("count")
    counting.add_argument("netlist")
    counting.set_defaults(run=count_flops)
    renaming = commands.add_parser("rename")
    renaming.add_argument("netlist")
    renaming.add_argument("output")
    renaming.set_defaults(run=rename_clashes)
    cutting = commands.add_parser("cut")
    cutting.add_argument("netlist")
    cutting.add_argument("report")
    cutting.add_argument("output")
    cutting.set_defaults(run=cut_link)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
