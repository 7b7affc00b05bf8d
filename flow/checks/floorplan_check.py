"""Floorplan and scan targets"""

import argparse
import bisect
import collections
import fnmatch
import glob
import json
import re
import sys
import tomllib

import inventory

EPSILON = 0.001
Macro = collections.namedtuple("Macro", "name master orient box pins")


# Exit 2 when an input cannot be read, 1 when a rule fails
def unreadable(message):
    print(f"floorplan: FAIL: {message}")
    sys.exit(2)


def text_of(path):
    try:
        return open(path).read()
    except OSError as error:
        unreadable(f"cannot read {path}: {error}")


# Plain 'set NAME VALUE' lines of a flow script
def settings_of(*paths):
    settings = {}
    for path in paths:
        for name, value in re.findall(r"^set (\w+) (\{[^}]*\}|\S+)", text_of(path), re.M):
            settings[name] = value.strip("{}")
    return settings


# Rows of the document's list-table that has this header
def list_table(path, header):
    for block in text_of(path).split(".. list-table::")[1:]:
        rows = []
        for line in block.splitlines()[1:]:
            if re.match(r"\s+\* - ", line):
                rows.append([line.split("* - ", 1)[1].strip()])
            elif re.match(r"\s+- ", line) and rows:
                rows[-1].append(line.split("- ", 1)[1].strip())
            elif line.startswith("       ") and rows:
                rows[-1][-1] += " " + line.strip()
            elif line.strip() and not line.startswith(" "):
                break
        if rows and rows[0] == header:
            return rows[1:]
    unreadable(f"{path} has no table headed {', '.join(header)}")


def level(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    if not match:
        unreadable(f"unknown layer {layer}")
    return int(match.group(1))


# Report of floorplan_read.tcl; every line must parse
def read_report(path):
    report = {"macros": [], "cells": [], "rows": [], "ports": {}, "chains": [], "tied": []}
    for line in text_of(path).splitlines():
        key, *fields = line.split() or [""]
        try:
            if key in ("DIE", "CORE") and len(fields) == 4:
                report[key.lower()] = [float(field) for field in fields]
            elif key == "MACRO" and len(fields) == 11:
                report["macros"].append(Macro(*fields[:3], [float(f) for f in fields[3:7]], [float(f) for f in fields[7:]]))
            elif key in ("CELL", "ROW") and len(fields) == 5:
                report[key.lower() + "s"].append((fields[0], [float(field) for field in fields[1:]]))
            elif key == "PORT" and len(fields) == 6:
                report["ports"][fields[0]] = (fields[1], [float(field) for field in fields[2:]])
            elif key == "CHAIN" and len(fields) == 4:
                report["chains"].append((fields[0], fields[1], int(fields[2]), fields[3]))
            elif key == "TIED" and len(fields) == 2 and fields[1] in ("si_tied", "si_free"):
                report["tied"].append((fields[0], fields[1]))
            elif key == "END" and len(fields) == 2 and fields[0] == "scan_flops":
                report["scan_flops"] = int(fields[1])
            elif key != "FLOORPLAN":
                raise ValueError
        except (ValueError, IndexError):
            unreadable(f"unparsed line in {path}: {line}")
    if any(key not in report for key in ("die", "core", "scan_flops")) or not report["macros"] or not report["ports"]:
        unreadable(f"{path} lacks its outline, macros, ports or END line")
    return report


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > EPSILON and min(a[3], b[3]) - max(a[1], b[1]) > EPSILON


def grow(box, by):
    return [box[0] - by, box[1] - by, box[2] + by, box[3] + by]


# Macro edge that every signal pin sits on, else None
def pin_side(box, pins):
    middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    flush = {"west": pins[0] - box[0] < EPSILON and pins[2] < middle_x,
             "east": box[2] - pins[2] < EPSILON and pins[0] > middle_x,
             "south": pins[1] - box[1] < EPSILON and pins[3] < middle_y,
             "north": box[3] - pins[3] < EPSILON and pins[1] > middle_y}
    sides = [side for side in flush if flush[side]]
    return sides[0] if len(sides) == 1 else None


def port_side(die, box):
    flush = {"west": box[0] - die[0] < EPSILON, "east": die[2] - box[2] < EPSILON,
             "south": box[1] - die[1] < EPSILON, "north": die[3] - box[3] < EPSILON}
    sides = [side for side in flush if flush[side]]
    return sides[0] if len(sides) == 1 else "no"


def outline(report, config, floorplan_inventory):
    width, height = (float(value) for value in config["fp_frozen_die"].split())
    margin = float(config["fp_margin"])
    die, core = report["die"], report["core"]
    problems = []
    if abs(die[2] - die[0] - width) > EPSILON or abs(die[3] - die[1] - height) > EPSILON:
        problems.append(f"die {die} is not the frozen {width} x {height} um")
    if any(abs(a - b) > EPSILON for a, b in zip(core, grow(die, -margin))):
        problems.append(f"core {core} is not the die less {margin} um on each side")
    # The die width is a whole number of sites, so the aspect is exact to one site.
    if abs(width / height - float(config["fp_aspect"])) > float(config["fp_site_width"]) / height:
        problems.append(f"the frozen die is {width / height:.4f}:1, the target {config['fp_aspect']}:1")
    floorplan = inventory.load("floorplan", floorplan_inventory)
    x0, y0, x1, y1 = floorplan["core"]
    used = 100 * sum(floorplan["kinds"][kind][1] for kind in ("standard", "macro", "tap")) / ((x1 - x0) * (y1 - y0))
    if abs(used - 100 * float(config["fp_utilisation"])) > 1.0:
        problems.append(f"starting utilisation {used:.2f}% is more than one point from {config['fp_utilisation']}")
    return problems, f"die {width} x {height} um, starting utilisation {used:.2f}%"


def keep_outs(report, config):
    halo, channel = float(config["macro_halo"]), float(config["macro_channel"])
    core = report["core"]
    problems = []
    cells = sorted(report["cells"], key=lambda cell: cell[1][0])
    starts = [box[0] for _, box in cells]
    widest = max((box[2] - box[0] for _, box in cells), default=0.0)
    for macro in report["macros"]:
        box, kept = macro.box, grow(macro.box, halo)
        nearby = cells[bisect.bisect_left(starts, kept[0] - widest):bisect.bisect_right(starts, kept[2])]
        problems += [f"{name} lies within {halo} um of {macro.name}" for name, cell in nearby + report["rows"] if overlap(cell, kept)]
        side = pin_side(box, macro.pins)
        strip = {"west": [box[0] - channel, box[1], box[0], box[3]], "east": [box[2], box[1], box[2] + channel, box[3]],
                 "south": [box[0], box[1] - channel, box[2], box[1]], "north": [box[0], box[3], box[2], box[3] + channel]}.get(side)
        if strip is None:
            problems.append(f"{macro.name} has signal pins on more than one edge")
        elif strip[0] < core[0] - EPSILON or strip[1] < core[1] - EPSILON or strip[2] > core[2] + EPSILON \
                or strip[3] > core[3] + EPSILON:
            problems.append(f"{macro.name}: the {channel} um channel in front of its {side} pin edge leaves the core")
        else:
            problems += [f"{macro.name}: {other.name} stands in the {channel} um channel in front of its {side} pin edge"
                         for other in report["macros"] if other != macro and overlap(strip, other.box)]
    return problems, f"{len(cells)} cells and {len(report['rows'])} rows, halo {halo} um, channel {channel} um"


def orientation(report, config):
    # The plan in flow/macros.tcl names the orientation of each macro group.
    plan = " ".join(re.findall(r"orientation (\"[^\"]*\"|\S+)", text_of("flow/macros.tcl")))
    allowed = set(re.findall(r"\b(R0|R90|R180|R270|MX|MY|MXR90|MYR90)\b", plan))
    if not allowed:
        unreadable("flow/macros.tcl names no orientation in its plan")
    problems = [f"{macro.name} is {macro.orient}, the plan has {' '.join(sorted(allowed))}"
                for macro in report["macros"] if macro.orient not in allowed]
    problems += [f"{macro.name} faces its pins {pin_side(macro.box, macro.pins)}, not west or east"
                 for macro in report["macros"] if pin_side(macro.box, macro.pins) not in ("west", "east")]
    # Every planned macro is placed.
    words = config["planned_macros"].split()
    planned = dict(zip(words[::2], map(int, words[1::2])))
    placed = collections.Counter(macro.master for macro in report["macros"])
    problems += [f"{placed[master]} {master} placed, {count} planned" for master, count in planned.items() if placed[master] != count]
    return problems, (f"{len(report['macros'])} macros of {sum(planned.values())} planned, in {' '.join(sorted(allowed))},"
                      " pin edges west or east")


def pins(report, config):
    die, core, ports = report["die"], report["core"], report["ports"]
    rows = list_table("doc/floorplan.rst", ["Ports", "Edge", "Span", "Layer"])
    problems, wanted = [], {}
    for row in rows:
        for word in re.findall(r"``([^`]+)``", row[0]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            names = [f"{bus[1]}[{bit}]" for bit in range(int(bus[3]), int(bus[2]) + 1)] if bus else fnmatch.filter(ports, word)
            if not names:
                problems.append(f"{word} of the pin table matches no port")
            problems += [f"{name} of the pin table is no port" for name in names if name not in ports]
            wanted.update({name: (row[1].lower(), row[3]) for name in names})
    height, width = die[3] - die[1], die[2] - die[0]
    spans = {"geo_": float(config["geo_pin_span"]), "rast_": float(config["rast_pin_span"])}
    for name, (layer, box) in sorted(ports.items()):
        edge, edge_layer = wanted.get(name, ("no table", "no"))
        if (port_side(die, box), layer) != (edge, edge_layer):
            problems.append(f"{name} is on the {port_side(die, box)} edge on {layer}, the table gives {edge} on {edge_layer}")
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        span = next((share for prefix, share in spans.items() if name.startswith(prefix)), 1.0)
        if abs(centre_y - (die[1] + die[3]) / 2) > span * height / 2:
            problems.append(f"{name} at y {centre_y:.2f} um is outside the middle {span:.0%} of the height")
        if edge == "north" and not core[0] - EPSILON <= centre_x <= float(config["apb_pin_share"]) * width:
            problems.append(f"{name} at x {centre_x:.2f} um is outside the west {config['apb_pin_share']} of the width")
    south = sorted((box[0], name) for name, (_, box) in ports.items() if port_side(die, box) == "south")
    if not south or south[0][1] != "clk":
        problems.append(f"the westmost pin of the south edge is {south[0][1] if south else 'none'}, not clk")
    return problems, f"{len(ports)} ports against the {len(rows)} rows of the pin table"


def scan(report, chain_report):
    rows = list_table("doc/specification.rst", ["Port", "Dir", "Width", "Clock", "Description"])
    count = next((int(row[2]) for row in rows if row[0] == "``scan_in``"), None) or unreadable("no scan_in width")
    clocks = {clock["port"] for clock in json.loads(text_of("design.json"))["clocks"]}
    stitched = {fields[1]: (fields[2], fields[3], int(fields[4])) for fields in
                (line.split() for line in text_of(chain_report).splitlines() if line.startswith("chain "))}
    # The constraints time one scan pair against the APB clock; its chain must hold that clock's flops.
    sdc = text_of("flow/afbin.sdc")
    apb_pair, apb_clock = re.search(r"set apb_scan_in \[get_ports \{(\S+)\}\]", sdc), re.search(r"set apb_outside \[at_mean_arrival (\w+)\]", sdc)
    if not apb_pair or not apb_clock:
        unreadable("flow/afbin.sdc names no scan input on the APB clock")
    chains = report["chains"]
    problems = [f"{len(chains)} chains, the specification gives {count}"] if len(chains) != count else []
    # An unused spare (spare_*, CLK and SI tie-driven) is on no clock and no chain by design and
    # is left out. Any other scan flop with a tie-driven CLK fails; a used spare counts.
    unused = [name for name, si in report["tied"] if name.lstrip("\\").startswith("spare_") and si == "si_tied"]
    problems += [f"{name} has a tie-driven CLK and is no unused spare (spare_* with SI tie-driven)"
                 for name, si in report["tied"] if name not in unused]
    scan_flops = report["scan_flops"] - len(unused)
    for scan_in, end, length, domain in chains:
        if end != scan_in.replace("scan_in", "scan_out") or domain not in clocks:
            problems.append(f"{scan_in} ends at {end} after {length} flops of {domain}")
        if stitched.get(scan_in) != (end, domain, length):
            problems.append(f"{scan_in} has {length} flops of {domain} to {end}, the stitch gave {stitched.get(scan_in)}")
        if scan_in == apb_pair[1] and domain != apb_clock[1]:
            problems.append(f"{scan_in} is timed against {apb_clock[1]} but holds flops of {domain}")
    for clock in sorted(clocks):
        lengths = [length for _, _, length, domain in chains if domain == clock] or [0]
        if lengths == [0] or max(lengths) - min(lengths) > 1:
            problems.append(f"{clock} has chains of {min(lengths)} to {max(lengths)} flops")
    if sum(chain[2] for chain in chains) != scan_flops:
        problems.append(f"{scan_flops - sum(chain[2] for chain in chains)} scan flops are on no chain")
    return problems, (f"{len(chains)} chains over {scan_flops} scan flops of {' and '.join(sorted(clocks))}, "
                      f"{len(unused)} unused spare flops left out")


def layers(config):
    top = tomllib.loads(text_of("signoff/afbin.limits.toml")).get("routing", {}).get("top_layer")
    names = ("min_routing_layer", "min_clock_layer", "trunk_min_layer", "max_routing_layer",
             "pin_layer_horizontal", "pin_layer_vertical")
    settings = {name: config.get(name) for name in names}
    problems = [f"{name} {layer} lies above {top}" for name, layer in settings.items() if level(layer) > level(top)]
    if settings["max_routing_layer"] != top:
        problems.append(f"max_routing_layer is {settings['max_routing_layer']}, the top layer {top}")
    if level(settings["min_routing_layer"]) > level(settings["min_clock_layer"]):
        problems.append("min_routing_layer lies above min_clock_layer")
    problems += [f"{path} names {layer}, above {top}" for path in sorted(glob.glob("flow/*.tcl"))
                 for layer in sorted(set(re.findall(r"\bM\d+\b", text_of(path)))) if level(layer) > level(top)]
    return problems, f"{', '.join(f'{name} {layer}' for name, layer in settings.items())}, top {top}"


def main():
    parser = argparse.ArgumentParser(description="Hold a layout and the flow's settings to the floorplan and scan targets")
    parser.add_argument("report", help="report of floorplan_read.tcl on the final layout")
    parser.add_argument("--floorplan-inventory", required=True, help="inventory.tcl's report on the floorplan stage")
    parser.add_argument("--chains", required=True, help="the stitch's chain report")
    parser.add_argument("--config", default="flow/config.tcl")
    arguments = parser.parse_args()
    report = read_report(arguments.report)
    config = settings_of(arguments.config, "flow/corners.tcl")
    failed = []
    for rule, (problems, summary) in (("outline", outline(report, config, arguments.floorplan_inventory)),
                                      ("keep-outs", keep_outs(report, config)), ("orientation", orientation(report, config)),
                                      ("pins", pins(report, config)), ("scan", scan(report, arguments.chains)),
                                      ("layers", layers(config))):
        for problem in problems[:5]:
            print(f"floorplan: {rule}: {problem}")
        print(f"floorplan: {rule}: {'FAIL' if problems else 'pass'}: {summary}" + (f", faults: {len(problems)}" if problems else ""))
        failed += [rule] if problems else []
    print(f"floorplan: FAIL: {' '.join(failed)}" if failed else "floorplan: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        raise SystemExit(main())
    except KeyError as error:
        unreadable(f"no setting {error}")
