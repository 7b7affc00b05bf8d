#!/usr/bin/env python3
"""Overview picture of a layout"""
import glob
import os
import re
import sys

USAGE = """Usage: python3 flow/overview.py FINAL.def OUT.svg

Draws the die, the macros (blue), the standard cells as their area share of each 2 um square
(grey) and the ungated part of the clk tree from the DEF's routed wires. The tree is followed
from the clk pin through its buffers and inverters. The pin, the root buffer, the buffers of
the top TOP_LEVELS levels and the nets that they drive are drawn in red. The deeper nets of
the ungated tree that drive only buffers and inverters are drawn in orange. Leaf nets, clock gates and
the trees behind the gates are left out. make overview turns the SVG into a PNG with
ImageMagick's convert."""

BIN_UM = 2.0
SCALE = 3.0  # pixels per um
WIRE_UM = 1.5
TRUNK_WIRE_UM = 2.5
BUFFER_UM = 5.0
TOP_LEVELS = 4
LABEL_UM = 8.0
FONT = "DejaVu Sans"  # ImageMagick's own SVG renderer stops at a font that it cannot find
CLOCK_PIN = "clk"
TREE_CELL = re.compile(r"^(BUF|INV|HB)")
TRUNK_COLOUR = "rgb(204,0,0)"
BRANCH_COLOUR = "rgb(255,150,40)"


def lef_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise SystemExit(f"overview: no LEF sizes in {lef_dir}")
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"overview: no {name} section")
    return text[start:end]


def read_nets(text):
    # Each net: its connections (instance, pin) and the rest of its record, with the wires
    nets = {}
    for record in section(text, "NETS").split("\n    - ")[1:]:
        name, rest = record.split(None, 1)
        head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (connections, rest)
    return nets


def wire_segments(body, units):
    segments = []
    for x1, y1, x2, y2 in re.findall(r"M\d \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", body):
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        segments.append((x1 / units, y1 / units, x2 / units, y2 / units))
    return segments


def clock_tree(nets, masters):
    # Walk from the pin's net through buffers and inverters. A cell's level is the number of
    # cells between it and the pin, so the root is level 0 and its input net is level 0 too.
    output_net = {}
    for name, (connections, _) in nets.items():
        for inst, pin in connections:
            if pin == "Y" and TREE_CELL.match(masters.get(inst, "")):
                output_net[inst] = name
    pin_nets = [name for name, (connections, _) in nets.items() if ("PIN", CLOCK_PIN) in connections]
    if len(pin_nets) != 1:
        raise SystemExit(f"overview: {len(pin_nets)} nets on pin {CLOCK_PIN}")
    net_level = {pin_nets[0]: 0}
    cell_level = {}
    branch_nets = []
    queue = [pin_nets[0]]
    while queue:
        net = queue.pop(0)
        sinks = [inst for inst, pin in nets[net][0] if inst != "PIN" and pin != "Y"]
        if sinks and all(TREE_CELL.match(masters.get(inst, "")) for inst in sinks):
            branch_nets.append(net)
        for inst in sinks:
            if inst in cell_level or inst not in output_net:
                continue
            cell_level[inst] = net_level[net]
            net_level[output_net[inst]] = net_level[net] + 1
            queue.append(output_net[inst])
    return net_level, cell_level, branch_nets


def bar(x1, y1, x2, y2, width_um, colour, fy):
    half = 0.5 * width_um
    left, right = min(x1, x2) - half, max(x1, x2) + half
    bottom, top = min(y1, y2) - half, max(y1, y2) + half
    return (f'<rect x="{left * SCALE:.1f}" y="{fy(top):.1f}" width="{(right - left) * SCALE:.1f}" '
            f'height="{(top - bottom) * SCALE:.1f}" fill="{colour}"/>')


def main():
    if len(sys.argv) != 3:
        raise SystemExit(USAGE)
    def_path, out = sys.argv[1:]
    print(f"overview: reading {def_path}")
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = lef_sizes()

    # Macros, cell density and cell places
    macros = []
    bins = {}
    masters = {}
    places = {}
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE\s+\S+\s+\+\s+)?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS")):
        masters[name] = master
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        places[name] = (x0 + w / 2, y0 + h / 2)
        if master.startswith("fake"):
            macros.append((x0, y0, w, h))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
            bins[key] = bins.get(key, 0.0) + w * h

    # Pin place
    pin = re.search(r"\n    - " + CLOCK_PIN + r" \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                    section(text, "PINS"))
    if not pin:
        raise SystemExit(f"overview: no placed pin {CLOCK_PIN} in {def_path}")
    pin_x, pin_y = int(pin.group(1)) / units, int(pin.group(2)) / units

    # Tree from the pin
    nets = read_nets(text)
    net_level, cell_level, branch_nets = clock_tree(nets, masters)
    trunk_nets = [net for net, level in net_level.items() if level <= TOP_LEVELS]
    trunk_cells = [inst for inst, level in cell_level.items() if level < TOP_LEVELS]
    trunk = [s for net in trunk_nets for s in wire_segments(nets[net][1], units)]
    branches = [s for net in branch_nets if net_level[net] > TOP_LEVELS
                for s in wire_segments(nets[net][1], units)]
    for level in range(max(cell_level.values()) + 1):
        count = sum(1 for value in cell_level.values() if value == level)
        print(f"overview: level {level}: {count} tree cells")
    if not macros or not bins or not trunk or not branches or not all(inst in places for inst in trunk_cells):
        raise SystemExit(f"overview: {len(macros)} macros, {len(bins)} cell bins, {len(trunk)} trunk segments, "
                         f"{len(branches)} branch segments in {def_path}")
    width, height = die[2] * SCALE, die[3] * SCALE

    def fy(y):
        return height - y * SCALE

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black" stroke-width="2"/>']
    for (bx, by), area in bins.items():
        share = min(1.0, area / (BIN_UM * BIN_UM))
        grey = int(245 - 110 * share)
        parts.append(f'<rect x="{bx * BIN_UM * SCALE:.1f}" y="{fy((by + 1) * BIN_UM):.1f}" '
                     f'width="{BIN_UM * SCALE:.1f}" height="{BIN_UM * SCALE:.1f}" fill="rgb({grey},{grey},{grey})"/>')
    for x0, y0, w, h in macros:
        parts.append(f'<rect x="{x0 * SCALE:.1f}" y="{fy(y0 + h):.1f}" width="{w * SCALE:.1f}" '
                     f'height="{h * SCALE:.1f}" fill="rgb(74,120,181)" stroke="rgb(29,60,102)" stroke-width="1"/>')

    # Pin as a triangle on its edge, with its name beside it, under the wires
    size = 3.0 * BUFFER_UM
    direction = 1.0 if pin_y < die[3] / 2 else -1.0
    edge_y = 0.0 if direction > 0 else die[3]
    points = f"{pin_x * SCALE:.1f},{fy(edge_y + direction * size):.1f} {(pin_x - size / 2) * SCALE:.1f},{fy(edge_y):.1f} " \
             f"{(pin_x + size / 2) * SCALE:.1f},{fy(edge_y):.1f}"
    parts += [f'<polygon points="{points}" fill="black"/>',
              f'<text x="{(pin_x + size / 2 + 1.0) * SCALE:.1f}" y="{fy(edge_y + direction * 2.0):.1f}" '
              f'font-family="{FONT}" font-size="{LABEL_UM * SCALE:.0f}" font-weight="bold" fill="black">'
              f'{CLOCK_PIN}</text>']

    # Wires as filled bars, which every SVG renderer draws alike
    parts += [bar(*segment, WIRE_UM, BRANCH_COLOUR, fy) for segment in branches]
    parts += [bar(*segment, TRUNK_WIRE_UM, TRUNK_COLOUR, fy) for segment in trunk]
    for inst in trunk_cells:
        x, y = places[inst]
        half = 0.5 * BUFFER_UM
        parts.append(f'<rect x="{(x - half) * SCALE:.1f}" y="{fy(y + half):.1f}" width="{BUFFER_UM * SCALE:.1f}" '
                     f'height="{BUFFER_UM * SCALE:.1f}" fill="{TRUNK_COLOUR}" stroke="white" stroke-width="2"/>')

    parts.append("</svg>")
    with open(out, "w") as stream:
        stream.write("\n".join(parts) + "\n")
    print(f"overview: {len(macros)} macros, {len(bins)} cell bins, pin {CLOCK_PIN} at ({pin_x:.2f}, {pin_y:.2f}) um")
    print(f"overview: levels 0 to {TOP_LEVELS}: {len(trunk_cells)} cells, {len(trunk_nets)} nets, "
          f"{len(trunk)} segments in red; {len(branch_nets)} deeper branch nets, {len(branches)} segments in orange")
    print(f"overview: wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
