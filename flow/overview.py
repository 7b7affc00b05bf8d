#!/usr/bin/env python3
"""Overview picture of a layout: macros, standard-cell density and the clk trunk.

Usage: python3 flow/overview.py FINAL.def OUT.svg
Reads the DEF and the kit's LEF files (sizes), and writes an SVG; ImageMagick's convert turns
it into a PNG (make overview). Drawn:
- the die and core outlines;
- macros, filled blue;
- standard cells as their area share of each 2 um square, in grey;
- the routed wires of the clk tree's nets above the leaves (clknet_* nets of clk that are not
  leaf nets), in orange.
A DEF without macros, cells or trunk nets stops the script.
"""
import glob
import os
import re
import sys

BIN_UM = 2.0
SCALE = 3.0  # pixels per um
TRUNK_UM = 1.5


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


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    def_path, out = sys.argv[1:]
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = lef_sizes()
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    bins = {}
    for master, x, y, orient in re.findall(
            r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", comps):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x) / units, int(y) / units
        if master.startswith("fake"):
            macros.append((x0, y0, w, h))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            key = (int(x0 // BIN_UM), int(y0 // BIN_UM))
            bins[key] = bins.get(key, 0.0) + w * h
    nets = text[text.index("\nNETS"):]
    trunk = []
    for name, body in re.findall(r"\n    - (clknet_\S+)(.*?);\n", nets, re.S):
        if "leaf" in name or not name.endswith("_clk"):
            continue
        for x1, y1, x2, y2 in re.findall(r"M\d \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)", body):
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            trunk.append((x1 / units, y1 / units, x2 / units, y2 / units))
    if not macros or not bins or not trunk:
        raise SystemExit(f"overview: {len(macros)} macros, {len(bins)} cell bins, {len(trunk)} trunk segments in {def_path}")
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
    # Wires as filled bars of TRUNK_UM, which every SVG renderer draws alike.
    for x1, y1, x2, y2 in trunk:
        half = 0.5 * TRUNK_UM
        left, right = min(x1, x2) - half, max(x1, x2) + half
        bottom, top = min(y1, y2) - half, max(y1, y2) + half
        parts.append(f'<rect x="{left * SCALE:.1f}" y="{fy(top):.1f}" width="{(right - left) * SCALE:.1f}" '
                     f'height="{(top - bottom) * SCALE:.1f}" fill="rgb(255,110,0)"/>')
    parts.append("</svg>")
    with open(out, "w") as stream:
        stream.write("\n".join(parts) + "\n")
    print(f"overview: {len(macros)} macros, {len(bins)} cell bins, {len(trunk)} trunk segments, wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
