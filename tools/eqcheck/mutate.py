"""Netlist copy with one gate changed"""

import argparse
import re
import sys

# AND and OR cells of the kit share their pin names, so a swap keeps the netlist legal.
SWAPS = {"AND2": "OR2", "AND3": "OR3", "AND4": "OR4", "OR2": "AND2", "OR3": "AND3", "OR4": "AND4"}
CELL = re.compile(r"^(\s*)(AND[234]|OR[234])(x\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(")


# Find the first AND or OR cell that reads the net
# A gate beside a port or register is seen at once, so the check must find it.
def main():
    parser = argparse.ArgumentParser(description="Change the function of one gate")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--reads", required=True, help="net that the changed gate reads")
    arguments = parser.parse_args()
    with open(arguments.netlist) as stream:
        lines = stream.readlines()

    pin = re.compile(r"\.[A-D]\(\s*" + re.escape(arguments.reads) + r"\s*\)")
    changed = None
    for start, line in enumerate(lines):
        cell = CELL.match(line)
        if not cell:
            continue
        end = start
        while ");" not in lines[end]:
            end += 1
        if any(pin.search(text) for text in lines[start:end + 1]):
            indent, function, rest, instance = cell.groups()
            lines[start] = line.replace(function + rest, SWAPS[function] + rest, 1)
            changed = f"{instance}: {function}{rest} -> {SWAPS[function]}{rest}"
            break
    if changed is None:
        sys.exit(f"mutate: no AND or OR cell reads {arguments.reads}")
    with open(arguments.output, "w") as stream:
        stream.writelines(lines)
    print(f"mutate: {changed}")


if __name__ == "__main__":
    main()
