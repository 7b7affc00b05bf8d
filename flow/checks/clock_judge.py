"""Clock report judge"""

import argparse
import collections
import re
import sys

# The specification's limits on the core clock, at every flop and SRAM clock pin
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0
CORE_CLOCK = "clk"
CORNERS = ("SS", "FF", "TT")
# An unused spare: a flop named spare_* whose clock pin and SI are tie-driven (TIEHI*, TIELO*)
SPARE_PREFIX = "spare_"


class Unparsed(Exception):
    pass


def number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"not a number '{text}' in: {line}")


# Unit of a flop: the first name level under the top
def unit_of(instance):
    plain = instance.replace("\\", "")
    match = re.match(r"([^.]+)\.", plain)
    return match.group(1) if match else "top"


# Read one corner's raw arrivals
# The header, the sinks and the closing count must all be there.
def read_corner(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error}")
    corner = {"path": path, "sinks": [], "tied": [], "end": None}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if corner["end"] is not None:
            raise Unparsed(f"{path}: line after END: {line}")
        key = fields[0]
        if key == "CLOCK_REPORT" and len(fields) == 3 and fields[1] == "corner":
            corner["corner"] = fields[2]
        elif key == "LAYOUT" and len(fields) == 2:
            corner["layout"] = fields[1]
        elif key == "PARASITICS" and len(fields) >= 2:
            corner["parasitics"] = " ".join(fields[1:])
        elif key == "UNITS" and len(fields) == 5 and fields[1] == "time" and fields[3] == "scale":
            corner["scale_ps"] = number(fields[4], line) / 1e-12
        elif key == "MACROS" and len(fields) == 2:
            corner["macros"] = int(number(fields[1], line))
        elif key == "SINK" and len(fields) == 9 and fields[2] in ("flop", "macro") and fields[6] in ("rise", "fall"):
            clock, kind, instance, pin, master, edge, late, early = fields[1:]
            if late == "none" or early == "none":
                raise Unparsed(f"{path}: no arrival at {instance}/{pin}")
            corner["sinks"].append({"clock": clock, "kind": kind, "instance": instance, "pin": pin,
                                    "master": master, "edge": edge, "late": number(late, line),
                                    "early": number(early, line)})
        elif key == "TIED" and len(fields) == 6 and fields[1] == "flop" and fields[5] in ("si_tied", "si_free", "no_si"):
            corner["tied"].append({"instance": fields[2], "pin": fields[3], "master": fields[4], "si": fields[5]})
        elif key == "END" and len(fields) == 5 and fields[2] == "sinks" and fields[4] == "tied":
            corner["end"] = int(number(fields[1], line))
            corner["end_tied"] = int(number(fields[3], line))
        else:
            raise Unparsed(f"{path}: unparsed line: {line}")
    missing = [name for name in ("corner", "layout", "parasitics", "scale_ps", "macros", "end") if name not in corner
               or corner[name] is None]
    if missing:
        raise Unparsed(f"{path}: missing section {', '.join(missing)}")
    if corner["end"] != len(corner["sinks"]) or corner["end_tied"] != len(corner["tied"]):
        raise Unparsed(f"{path}: {len(corner['sinks'])} sinks and {len(corner['tied'])} tied flops, the END line says "
                       f"{corner['end']} and {corner['end_tied']}")
    scale = corner["scale_ps"]
    for sink in corner["sinks"]:
        sink["late"] *= scale
        sink["early"] *= scale
    core = [sink for sink in corner["sinks"] if sink["clock"] == CORE_CLOCK]
    if not any(sink["kind"] == "flop" for sink in core):
        raise Unparsed(f"{path}: no flop on {CORE_CLOCK}")
    macros = {sink["instance"] for sink in corner["sinks"] if sink["kind"] == "macro"}
    if len(macros) != corner["macros"]:
        raise Unparsed(f"{path}: {len(macros)} macros with a clock pin, the layout has {corner['macros']}")
    odd = sorted({sink["clock"] for sink in corner["sinks"]} - {CORE_CLOCK, "pclk"})
    if odd:
        raise Unparsed(f"{path}: clock pins on {', '.join(odd)}, neither {CORE_CLOCK} nor pclk")
    return corner


def table(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def main():
    # Exit 2 when a report cannot be read, 1 when a figure misses its target
    parser = argparse.ArgumentParser(description="Judge the clock arrivals of clock_report.tcl")
    parser.add_argument("reports", nargs="+", help="one raw report a corner")
    parser.add_argument("--output", help="the clock report, as reStructuredText tables")
    parser.add_argument("--allow-estimated", action="store_true",
                        help="accept estimated parasitics, for a layout that is not routed")
    arguments = parser.parse_args()

    # Read every corner
    corners = {}
    try:
        for path in arguments.reports:
            corner = read_corner(path)
            if corner["corner"] in corners:
                raise Unparsed(f"{path}: corner {corner['corner']} given twice")
            corners[corner["corner"]] = corner
    except Unparsed as error:
        print(f"clock_judge: FAIL: {error}")
        return 2
    missing = [name for name in CORNERS if name not in corners]
    if missing:
        print(f"clock_judge: FAIL: no report for corner {', '.join(missing)}")
        return 2

    failures = []
    lines = []

    # Flops with a tie-driven clock pin: unused spares are left out, any other fails
    spares = set()
    for name in CORNERS:
        for flop in corners[name]["tied"]:
            if flop["instance"].replace("\\", "").startswith(SPARE_PREFIX) and flop["si"] == "si_tied":
                spares.add(flop["instance"])
            else:
                failures.append(f"{name}: {flop['instance']}/{flop['pin']} ({flop['master']}) is tie-driven, so it "
                                f"has no clock, and it is no unused spare (spare_* with SI tie-driven; SI is "
                                f"{flop['si'].replace('si_', '').replace('_', ' ')})")
    counts = {name: sum(flop["instance"] in spares for flop in corners[name]["tied"]) for name in CORNERS}
    if len(set(counts.values())) != 1:
        failures.append(f"unused spare flops per corner differ: {counts}")

    # Insertion per flop group
    groups = sorted({unit_of(sink["instance"]) for corner in corners.values() for sink in corner["sinks"]
                     if sink["kind"] == "flop" and sink["clock"] == CORE_CLOCK})
    rows = []
    for group in groups:
        row = [group, None]
        for name in CORNERS:
            arrivals = [sink["late"] for sink in corners[name]["sinks"]
                        if sink["kind"] == "flop" and sink["clock"] == CORE_CLOCK and unit_of(sink["instance"]) == group]
            row[1] = len(arrivals)
            row += [f"{min(arrivals):.1f}", f"{max(arrivals):.1f}"]
        rows.append(row)
    header = ["flop group", "flops"] + [f"{name} {edge} ps" for name in CORNERS for edge in ("min", "max")]
    lines += ["Insertion delay per flop group", "", *table(rows, header), ""]

    # Insertion per macro clock pin
    rows = []
    for sink in corners[CORNERS[0]]["sinks"]:
        if sink["kind"] != "macro":
            continue
        row = [sink["instance"].replace("\\", ""), sink["pin"], sink["master"], sink["clock"]]
        for name in CORNERS:
            match = [other for other in corners[name]["sinks"]
                     if other["instance"] == sink["instance"] and other["pin"] == sink["pin"]]
            if len(match) != 1:
                print(f"clock_judge: FAIL: {sink['instance']}/{sink['pin']} is not in the {name} report once")
                return 2
            row.append(f"{match[0]['late']:.1f}")
        rows.append(row)
    header = ["macro", "pin", "master", "clock"] + [f"{name} ps" for name in CORNERS]
    lines += ["Insertion delay per macro clock pin", "", *table(rows, header), ""]

    # Limits on the core clock at each corner
    rows = []
    for name in CORNERS:
        corner = corners[name]
        core = [sink for sink in corner["sinks"] if sink["clock"] == CORE_CLOCK]
        latest = max(core, key=lambda sink: sink["late"])
        earliest = min(core, key=lambda sink: sink["late"])
        skew = latest["late"] - earliest["late"]
        over = [sink for sink in core if sink["late"] > INSERTION_LIMIT_PS]
        rows.append([name, len(core), f"{earliest['late']:.1f}", f"{latest['late']:.1f}", f"{skew:.1f}", len(over),
                     corner["parasitics"]])
        if over:
            failures.append(f"{name}: {len(over)} of {len(core)} {CORE_CLOCK} pins over {INSERTION_LIMIT_PS:.0f} ps, "
                            f"latest {latest['late']:.1f} ps at {latest['instance']}/{latest['pin']}")
        if skew > SKEW_LIMIT_PS:
            failures.append(f"{name}: skew {skew:.1f} ps over {SKEW_LIMIT_PS:.0f} ps, from "
                            f"{earliest['instance']}/{earliest['pin']} to {latest['instance']}/{latest['pin']}")
        if corner["parasitics"].startswith("estimated") and not arguments.allow_estimated:
            failures.append(f"{name}: parasitics are estimated, not extracted")
    header = ["corner", "clk pins", "earliest ps", "latest ps", "skew ps", f"over {INSERTION_LIMIT_PS:.0f} ps",
              "parasitics"]
    lines += [f"Core clock against {INSERTION_LIMIT_PS:.0f} ps of insertion and {SKEW_LIMIT_PS:.0f} ps of skew",
              "", *table(rows, header), "",
              "Skew is the latest minus the earliest late arrival over every flop and SRAM clock pin on clk.",
              f"Left out: {len(spares)} unused spare flops (named {SPARE_PREFIX}*, clock pin and SI tie-driven).", ""]

    # APB clock, outside the limits
    rows = []
    for name in CORNERS:
        apb = [sink["late"] for sink in corners[name]["sinks"] if sink["clock"] == "pclk"]
        if apb:
            rows.append([name, len(apb), f"{min(apb):.1f}", f"{max(apb):.1f}"])
    if rows:
        lines += ["APB clock (no limit)", "", *table(rows, ["corner", "pclk pins", "earliest ps", "latest ps"]), ""]

    print("\n".join(lines))
    if arguments.output:
        with open(arguments.output, "w") as stream:
            stream.write(".. Generated by python3 flow/checks/clock_judge.py (make clock-report); do not edit.\n\n"
                         "Clock report\n============\n\n" + "\n".join(lines))
        print(f"clock_judge: wrote {arguments.output}")
    for failure in failures:
        print(f"clock_judge: FAIL: {failure}")
    if failures:
        return 1
    print(f"clock_judge: PASS: insertion at most {INSERTION_LIMIT_PS:.0f} ps and skew at most {SKEW_LIMIT_PS:.0f} ps "
          f"at {', '.join(CORNERS)}; {len(spares)} unused spare flops left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
