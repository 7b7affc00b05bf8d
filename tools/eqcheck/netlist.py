"""Netlist copy for eqcheck"""

import argparse
import re
import sys

# Physical cells have no pins and no function in the Liberty.
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$")
HEADER = re.compile(r"^module\s+(\w+)\s*\(")


# Take a port off the top module
# The reference drops it too (gatesyn ref --remove-port). The declaration becomes a wire, so
# cells or assignments that drive it stay legal and drive nothing that is compared.
def remove_port(lines, port):
    start = next((i for i, line in enumerate(lines) if HEADER.match(line)), None)
    if start is None:
        sys.exit("netlist: no module header")
    end = start
    while end < len(lines) and ");" not in lines[end]:
        end += 1
    if end == len(lines):
        sys.exit("netlist: module header does not end")
    header = " ".join(line.strip() for line in lines[start:end + 1])
    match = re.match(r"module\s+(\w+)\s*\((.*)\);\s*$", header)
    if not match:
        sys.exit("netlist: module header not read")
    ports = [name.strip() for name in match.group(2).split(",")]
    if port not in ports:
        sys.exit(f"netlist: no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    lines[start:end + 1] = [f"module {match.group(1)} ({kept});\n"]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?)" + re.escape(port) + r"\s*;\s*$")
    found = 0
    for i, line in enumerate(lines):
        rewritten = declaration.match(line)
        if rewritten:
            lines[i] = f"{rewritten.group(1)}wire{rewritten.group(2)}{port};\n"
            found += 1
    if found != 1:
        sys.exit(f"netlist: {found} output declarations of {port}")
    print(f"netlist: port {port} is now an internal wire")


def main():
    parser = argparse.ArgumentParser(description="Prepare a netlist copy for eqcheck")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()
    with open(arguments.netlist) as stream:
        lines = stream.readlines()

    # Drop physical cells, one instance a line as the layout writer puts them
    kept = [line for line in lines if not PHYSICAL.match(line)]
    print(f"netlist: dropped {len(lines) - len(kept)} physical cells")

    for port in arguments.remove_port:
        remove_port(kept, port)
    with open(arguments.output, "w") as stream:
        stream.writelines(kept)


if __name__ == "__main__":
    main()
