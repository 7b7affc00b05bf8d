#!/usr/bin/env python3
"""Classify the router's violations of a layout by rule, layer, net type and place.

Reads the router's violation report (detailed_route -output_drc, or drt::check_drc), the
layout's DEF for the macro placements, and the macros' LEF for their pins and M4 supply bars.
Prints an reStructuredText table. Net types:
- signal to macro supply: a signal net against VDD or VSS;
- signal to signal: two signal nets, or one signal net alone;
- grid: VDD or VSS alone, or both (the grid's own shapes and vias);
- macro to macro: two macro instances.
Places:
- pin edge: within 1 um of a macro's pin edge, inside the macro's height;
- channel: between two facing macro columns;
- elsewhere.
For violations at a pin edge, the nearest pin is typed by where the macro's own M4 supply bars
lie: in line (a bar spans the pin's rows), corner (a bar's corner within 40 nm of the pin's
corner) or clear.
An unread line or a report without violations that the DEF cannot place stops the script.
"""
import argparse
import collections
import re
import sys

SUPPLIES = {"VDD", "VSS"}
EDGE_UM = 1.0
CORNER_UM = 0.040


def read_lef(path):
    """Size, signal pins (M4 rectangles) and supply bars (M4 rectangles) of one macro."""
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    macro = {"w": float(size.group(1)), "h": float(size.group(2)), "pins": {}, "bars": []}
    for name, body in re.findall(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
        rects = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found and layer == "M4":
                rects.append(tuple(float(v) for v in found.groups()))
        if name in SUPPLIES:
            macro["bars"].extend(rects)
        elif rects:
            macro["pins"][name] = rects[0]
    return macro


def transform(rect, orient, w, h, x0, y0):
    """A macro-local rectangle in die coordinates, for the DEF orientations in use."""
    ax0, ay0, ax1, ay1 = rect
    if orient in ("N", "R0"):
        box = (ax0, ay0, ax1, ay1)
    elif orient in ("FN", "MY"):
        box = (w - ax1, ay0, w - ax0, ay1)
    elif orient in ("S", "R180"):
        box = (w - ax1, h - ay1, w - ax0, h - ay0)
    elif orient in ("FS", "MX"):
        box = (ax0, h - ay1, ax1, h - ay0)
    else:
        raise SystemExit(f"classify_drc: orientation {orient} is not handled")
    return (box[0] + x0, box[1] + y0, box[2] + x0, box[3] + y0)


def pin_kind(macro, pin):
    """In line, corner or clear: where the macro's own supply bars lie against one pin."""
    px0, py0, px1, py1 = macro["pins"][pin]
    kind = "clear"
    for bx0, by0, bx1, by1 in macro["bars"]:
        dx = max(bx0 - px1, px0 - bx1, 0.0)
        dy = max(by0 - py1, py0 - by1, 0.0)
        if dy == 0.0 and dx < 0.072:
            return "in line"
        if dx < CORNER_UM and dy < CORNER_UM:
            kind = "corner"
    return kind


def read_macros(def_path, lef_dir):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    masters = {}
    placed = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master not in masters:
            masters[master] = read_lef(f"{lef_dir}/{master}.lef")
        m = masters[master]
        x0, y0 = int(x) / units, int(y) / units
        # The pin edge: x = 0 of the master, moved by the orientation.
        west = orient in ("N", "R0", "FS", "MX")
        edge = x0 if west else x0 + m["w"]
        pins = {p: transform(r, orient, m["w"], m["h"], x0, y0) for p, r in m["pins"].items()}
        placed.append({"name": name, "master": master, "box": (x0, y0, x0 + m["w"], y0 + m["h"]),
                       "edge": edge, "west": west, "pins": pins, "macro": m})
    if not placed:
        raise SystemExit(f"classify_drc: no macro in {def_path}")
    return placed


def read_report(path):
    violations = []
    current = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line.startswith("violation type:"):
            current = {"rule": line.split(":", 1)[1].strip(), "srcs": []}
            violations.append(current)
        elif line.startswith("srcs:"):
            current["srcs"] = line.split(":", 1)[1].split()
        elif line.startswith("bbox"):
            found = re.match(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s+on Layer (\S+)", line)
            if not found:
                raise SystemExit(f"classify_drc: unread line: {line}")
            current["box"] = tuple(float(v) for v in found.groups()[:4])
            current["layer"] = found.group(5)
        else:
            raise SystemExit(f"classify_drc: unread line: {line}")
    for v in violations:
        if "box" not in v:
            raise SystemExit(f"classify_drc: a violation without bbox: {v['rule']}")
    return violations


def net_type(srcs):
    nets = {s.split(":", 1)[1] for s in srcs if s.startswith("net:")}
    insts = [s for s in srcs if s.startswith("inst:")]
    if insts and not nets:
        return "macro to macro"
    if nets and nets <= SUPPLIES:
        return "grid"
    if nets & SUPPLIES:
        return "signal to macro supply"
    return "signal to signal"


def place_of(v, macros):
    x = 0.5 * (v["box"][0] + v["box"][2])
    y = 0.5 * (v["box"][1] + v["box"][3])
    best = None
    for m in macros:
        x0, y0, x1, y1 = m["box"]
        if y0 - EDGE_UM <= y <= y1 + EDGE_UM and abs(x - m["edge"]) <= EDGE_UM:
            distance = abs(x - m["edge"])
            if best is None or distance < best[0]:
                best = (distance, m)
    if best:
        m = best[1]
        pin = min(m["pins"], key=lambda p: abs(0.5 * (m["pins"][p][1] + m["pins"][p][3]) - y))
        return "pin edge", pin_kind(m["macro"], pin)
    # A channel: macros on both sides at this height, within 20 um.
    west = [m for m in macros if m["box"][1] <= y <= m["box"][3] and m["box"][2] <= x and x - m["box"][2] < 20]
    east = [m for m in macros if m["box"][1] <= y <= m["box"][3] and m["box"][0] >= x and m["box"][0] - x < 20]
    if west and east:
        return "channel", ""
    return "elsewhere", ""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--title", default="Router violations")
    args = parser.parse_args()
    macros = read_macros(args.def_file, args.lef_dir)
    violations = read_report(args.report)
    counts = collections.Counter()
    pins = collections.Counter()
    for v in violations:
        place, kind = place_of(v, macros)
        counts[(v["rule"], v["layer"], net_type(v["srcs"]), place)] += 1
        if place == "pin edge":
            pins[kind] += 1
    rows = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    header = ("Rule", "Layer", "Net type", "Place", "Count")
    widths = [max(len(str(r[0][i])) for r in rows + [(header, 0)]) for i in range(4)] + [7]
    line = " ".join("=" * w for w in widths)
    print(f".. Generated by python3 runs/classify_drc.py from {args.report.split('/')[-1]} and "
          f"{args.def_file.split('/')[-1]}; do not edit.")
    print()
    print(args.title)
    print("=" * len(args.title))
    print()
    print(f"{len(violations)} violations in {args.report.split('/')[-1]}, {len(macros)} macros.")
    print()
    print(line)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(line)
    for key, count in rows:
        print(" ".join(str(k).ljust(w) for k, w in zip(key, widths)) + " " + str(count).rjust(widths[4]))
    print(line)
    print()
    print("At a pin edge, by the nearest pin's place against the macro's own M4 supply bars: "
          + ", ".join(f"{k} {n}" for k, n in sorted(pins.items())) + ".")
    return 0


if __name__ == "__main__":
    sys.exit(main())
