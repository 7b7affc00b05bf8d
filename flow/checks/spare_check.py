"""Spare report: judges the spare cells of a layout from flow/checks/spare_read.tcl's text

Rules, from the specification's section on spares:
- every cluster holds the mix below, in RVT;
- an unused spare has every input on a net driven by a tie cell, and no output loaded;
- no spare lies inside a macro's halo;
- no standard cell lies farther than 15 um from a cluster (a cluster is the box round its
  cells), judged by region: west of the macro columns, the channels, between the columns,
  north of them, east of them;
- each channel has a cluster every 27 um or less of its height.
Spares named with --used may drive loads and take signals: the rules on ties and loads skip
them. Prints counts by kind and cluster, the largest distances and the spares' area, and
writes them as a table with --output. Exit 1 when a rule fails, 2 when the input can't be read.
"""

import argparse
import collections
import math
import re
import sys

MIX = {"nand2": ("NAND2x1", 4), "nor2": ("NOR2x1", 2), "inv": ("INVx2", 2), "aoi22": ("AOI22x1", 1),
       "oai22": ("OAI22x1", 1), "xor2": ("XOR2x1", 1), "buf": ("BUFx4", 1), "icg": ("ICGx1", 1),
       "dff": ("SDFHx1", 2), "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1)}
THRESHOLD = "_ASAP7_75t_R"
REACH_UM = 15.0
CHANNEL_PITCH_UM = 27.0
# Kinds end in digits (nand2), so the pattern names them: spare_c012_nand23 is the fourth NAND2
NAME = re.compile(r"^spare_(c\d+)_(" + "|".join(MIX) + r")(\d+)$")
TIES = ("TIEHI", "TIELO")


def unreadable(message):
    print(f"spares: FAIL: {message}")
    sys.exit(2)


def read(path):
    report = {"core": None, "halo": None, "macros": [], "channels": [], "spares": {}, "inputs": [],
              "outputs": [], "cells": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")
    fields = {"core": 5, "halo": 2, "macro": 7, "channel": 5, "spare": 7, "input": 5, "output": 5, "cell": 3}
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if not words or fields.get(words[0]) != len(words):
                raise ValueError(f"{len(words)} fields")
            if words[0] == "core":
                report["core"] = tuple(map(float, words[1:5]))
            elif words[0] == "halo":
                report["halo"] = float(words[1])
            elif words[0] == "macro":
                report["macros"].append((words[1], tuple(map(float, words[2:6])), words[6]))
            elif words[0] == "channel":
                report["channels"].append(tuple(map(float, words[1:5])))
            elif words[0] == "spare":
                report["spares"][words[1]] = (words[2], tuple(map(float, words[3:7])))
            elif words[0] == "input":
                report["inputs"].append((words[1], words[2], words[3], words[4]))
            elif words[0] == "output":
                report["outputs"].append((words[1], words[2], words[3], int(words[4])))
            elif words[0] == "cell":
                report["cells"].append((float(words[1]), float(words[2])))
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError) as error:
            unreadable(f"{path}:{number}: cannot read '{line}' ({error})")
    for key in ("core", "halo"):
        if report[key] is None:
            unreadable(f"{path} has no {key} line")
    for key in ("macros", "spares", "cells"):
        if not report[key]:
            unreadable(f"{path} lists no {key}")
    return report


def box_distance(x, y, box):
    x0, y0, x1, y1 = box
    return math.hypot(max(x0 - x, 0.0, x - x1), max(y0 - y, 0.0, y - y1))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def region_of(x, y, channels, columns):
    for channel in channels:
        if inside(x, y, channel):
            return "channels"
    west, east, top = columns
    if x < west:
        return "west"
    if x > east:
        return "east"
    if y > top:
        return "north"
    return "between columns"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="text written by flow/checks/spare_read.tcl")
    parser.add_argument("--used", nargs="*", default=[], help="spares that a metal-only change uses")
    parser.add_argument("--output", help="table of the figures (reStructuredText)")
    args = parser.parse_args()
    report = read(args.report)
    failures = []
    used = set(args.used)
    for name in used:
        if name not in report["spares"]:
            failures.append(f"{name} is named as used but is no spare of the layout")

    # Mix by cluster
    clusters = collections.defaultdict(lambda: collections.Counter())
    boxes = {}
    kinds = collections.Counter()
    area = 0.0
    for name, (master, box) in report["spares"].items():
        match = NAME.match(name)
        if not match:
            failures.append(f"{name}: a spare's name must read spare_<cluster>_<kind><n>")
            continue
        cluster, kind = match.group(1), match.group(2)
        if kind not in MIX:
            failures.append(f"{name}: kind {kind} is not in the mix")
            continue
        if master != MIX[kind][0] + THRESHOLD:
            failures.append(f"{name} is {master}, not {MIX[kind][0] + THRESHOLD}")
        clusters[cluster][kind] += 1
        kinds[kind] += 1
        area += (box[2] - box[0]) * (box[3] - box[1])
        old = boxes.get(cluster)
        boxes[cluster] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                  max(old[2], box[2]), max(old[3], box[3]))
    for cluster, counts in sorted(clusters.items()):
        for kind, (master, count) in MIX.items():
            if counts[kind] != count:
                failures.append(f"cluster {cluster} has {counts[kind]} {kind}, the mix asks {count}")

    # Ties and loads of the unused spares
    inputs_judged = inputs_tied = outputs_judged = outputs_loaded = 0
    for spare, pin, net, driver in report["inputs"]:
        if spare in used:
            continue
        inputs_judged += 1
        if not driver.startswith(TIES):
            failures.append(f"{spare}/{pin} is not tied: net {net} driven by {driver}")
        else:
            inputs_tied += 1
    for spare, pin, net, loads in report["outputs"]:
        if spare in used or spare.split("_")[-1].startswith(("tiehi", "tielo")):
            continue
        outputs_judged += 1
        if loads:
            outputs_loaded += 1
            failures.append(f"{spare}/{pin} drives {loads} loads on net {net}")
    tied_spares = {spare for spare, pin, net, driver in report["inputs"]}
    for name in report["spares"]:
        kind = NAME.match(name).group(2) if NAME.match(name) else ""
        if kind not in ("tiehi", "tielo") and name not in tied_spares:
            failures.append(f"{name} has no input pin in the report")

    # Halos
    halo = report["halo"]
    for name, (master, box) in report["spares"].items():
        for macro, mbox, side in report["macros"]:
            grown = (mbox[0] - halo, mbox[1] - halo, mbox[2] + halo, mbox[3] + halo)
            if box[0] < grown[2] and box[2] > grown[0] and box[1] < grown[3] and box[3] > grown[1]:
                failures.append(f"{name} lies inside the halo of {macro}")

    # Reach by region
    channel_xs = [c for c in report["channels"]]
    column_macros = [m for m in report["macros"]
                     if any(abs(m[1][2] - c[0]) < 0.01 or abs(m[1][0] - c[2]) < 0.01 for c in channel_xs)]
    if not report["channels"] or not column_macros:
        unreadable("the report lists no channel between macro columns")
    columns = (min(m[1][0] for m in column_macros), max(m[1][2] for m in column_macros),
               min(c[3] for c in report["channels"]))
    cluster_boxes = list(boxes.values())
    # Buckets of clusters by 20 um tile, so that each cell looks at nearby clusters first
    tile = 20.0
    buckets = collections.defaultdict(list)
    for box in cluster_boxes:
        for i in range(int(box[0] // tile), int(box[2] // tile) + 1):
            for j in range(int(box[1] // tile), int(box[3] // tile) + 1):
                buckets[(i, j)].append(box)
    worst = {}
    for x, y in report["cells"]:
        i, j = int(x // tile), int(y // tile)
        best = math.inf
        for ring in range(0, 40):
            for di in range(-ring, ring + 1):
                for dj in range(-ring, ring + 1):
                    if max(abs(di), abs(dj)) != ring:
                        continue
                    for box in buckets.get((i + di, j + dj), ()):
                        best = min(best, box_distance(x, y, box))
            # Every box in a ring farther out lies at least ring * tile away
            if best <= ring * tile:
                break
        region = region_of(x, y, report["channels"], columns)
        count, far, place = worst.get(region, (0, -1.0, None))
        if best > far:
            far, place = best, (x, y)
        worst[region] = (count + 1, far, place)
    for region, (count, far, place) in sorted(worst.items()):
        if far > REACH_UM:
            failures.append(f"{region}: the cell at {place[0]:.1f}, {place[1]:.1f} um lies {far:.1f} um "
                            f"from the nearest cluster, over {REACH_UM:.0f} um")

    # Channel pitch: clusters on each channel, gaps from its ends and between them
    channel_rows = []
    for channel in report["channels"]:
        x0, y0, x1, y1 = channel
        ys = sorted((b[1] + b[3]) / 2 for b in cluster_boxes if x0 < (b[0] + b[2]) / 2 < x1
                    and y0 <= (b[1] + b[3]) / 2 <= y1)
        gaps = [b - a for a, b in zip([y0] + ys, ys + [y1])]
        ends = (gaps[0], gaps[-1]) if gaps else (y1 - y0, y1 - y0)
        between = max(gaps[1:-1]) if len(gaps) > 2 else 0.0
        if not ys or between > CHANNEL_PITCH_UM or max(ends) > CHANNEL_PITCH_UM / 2 + 0.5:
            failures.append(f"channel {x0:.2f} to {x1:.2f} um: {len(ys)} clusters, largest gap {between:.1f} um "
                            f"between clusters and {max(ends):.1f} um at an end")
        channel_rows.append((f"{x0:.2f} to {x1:.2f}", len(ys), between))

    # Figures
    cell_count = len(report["cells"])
    lines = [f"spares: {len(report['spares'])} spares in {len(clusters)} clusters, {area:.1f} um2; "
             f"{len(used)} named as used"]
    lines.append(f"spares: inputs of unused spares tied: {inputs_tied} of {inputs_judged}; "
                 f"outputs of unused spares loaded: {outputs_loaded} of {outputs_judged}")
    lines.append("spares: by kind: " + ", ".join(f"{kind} {kinds[kind]}" for kind in MIX))
    lines.append(f"spares: every cluster: " + ", ".join(f"{count} {kind}" for kind, (m, count) in MIX.items())
                 if not any("the mix asks" in f for f in failures) else "spares: clusters differ from the mix")
    for region, (count, far, place) in sorted(worst.items()):
        lines.append(f"spares: {region}: {count} cells, largest distance to a cluster {far:.1f} um "
                     f"(cell at {place[0]:.1f}, {place[1]:.1f} um)")
    for name, count, between in channel_rows:
        lines.append(f"spares: channel {name} um: {count} clusters, largest gap between them {between:.1f} um")
    for line in lines:
        print(line)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("Generated by flow/checks/spare_check.py from flow/checks/spare_read.tcl's report.\n\n")
            stream.write(".. list-table:: Spare cells\n   :header-rows: 1\n\n   * - Quantity\n     - Value\n")
            stream.write(f"   * - Spares\n     - {len(report['spares'])}\n")
            stream.write(f"   * - Clusters\n     - {len(clusters)}\n")
            stream.write(f"   * - Spare area\n     - {area:.1f} um2\n")
            stream.write(f"   * - Inputs of unused spares tied\n     - {inputs_tied} of {inputs_judged}\n")
            stream.write(f"   * - Outputs of unused spares loaded\n     - {outputs_loaded} of {outputs_judged}\n")
            for kind in MIX:
                stream.write(f"   * - {kind} ({MIX[kind][0]}{THRESHOLD})\n     - {kinds[kind]}\n")
            for region, (count, far, place) in sorted(worst.items()):
                stream.write(f"   * - Largest distance, {region} ({count} cells)\n     - {far:.1f} um\n")
            for name, count, between in channel_rows:
                stream.write(f"   * - Channel {name} um: clusters, largest gap\n     - {count}, {between:.1f} um\n")
    # The first 20 failures, then their count
    for failure in failures[:20]:
        print(f"spares: FAIL: {failure}")
    if failures:
        print(f"spares: FAIL: {len(failures)} rules broken")
        sys.exit(1)
    print(f"spares: pass: {len(report['spares'])} spares, {cell_count} standard cells within {REACH_UM:.0f} um")


if __name__ == "__main__":
    main()
