"""Netlist copy for eqcheck"""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\);\s*$", re.M)


# Drop a port from the top module
# The reference drops it too (gatesyn ref --remove-port), so both sides match.
def remove_port(text, port):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, flags=re.S | re.M)
    if not header:
        sys.exit("netlist: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"netlist: no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, declarations = re.subn(r"^\s*output\s+(?:\[[^]]*\]\s*)?" + port + r"\s*;\s*\n", "", text, flags=re.M)
    text, assigns = re.subn(r"^\s*assign\s+" + port + r"(?:\[\d+\])?\s*=[^;]*;\s*\n", "", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"netlist: {declarations} declarations of {port}")
    print(f"netlist: removed port {port} and {assigns} assignments to it")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prepare a netlist copy for eqcheck")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    # Drop physical cells, which have no pins and no Liberty
    text, physical = PHYSICAL.subn("", text)
    print(f"netlist: dropped {physical} physical cells")

    for port in arguments.remove_port:
        text = remove_port(text, port)
    with open(arguments.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
