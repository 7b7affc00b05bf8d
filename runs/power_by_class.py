"""Power by class"""

import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.1
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage", "total")

# Macro kinds, their class names and their clock and enable pins
# Each port is a clock pin with the enables that act at its edges.
MACROS = {
    "fakeram7_64x256": ("Input FIFO", [("clk", ["ce_in", "we_in"])]),
    "fakeregfile_64x64": ("Plane table", [("rclk", ["ren_in"]), ("wclk", ["wen_in"])]),
    "fakeregfile_128x64": ("Head/tail tables", [("rclk", ["ren_in"]), ("wclk", ["wen_in"])]),
    "fakeram_256x64": ("Chunk pools", [("clk", ["ce_in", "we_in"])]),
    "fakeram_256x128": ("Record banks", [("clk", ["ce_in", "we_in"])]),
}
MACRO_CLASSES = [name for name, _ in MACROS.values()]
LOGIC_CLASSES = ["Flops behind clock gates", "Flops on the ungated tree", "Clock buffers", "SRAM clock gates", "Clock gates",
                 "Unused spare flops", "Unused spare clock gates", "Other logic", "Fill and tap cells"]
CLASSES = MACRO_CLASSES + LOGIC_CLASSES
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
TIE_CELLS = re.compile(r"^TIE(HI|LO)")
FLOP_CELLS = ("DFF", "SDF")

# Sign-off's figures and what makes each of them here
# A part is one column of the instance total; classes add up the total column of those classes.
# Unused spares are on no clock network: the timer's power groups put a flop there among the
# sequential cells and a clock gate, whose Liberty cell has no latch group, among the
# combinational ones.
SIGNOFF_FIGURES = [
    ("internal_power_mw", "instance internal", {"part": "internal"}),
    ("switching_power_mw", "instance switching", {"part": "switching"}),
    ("leakage_power_mw", "instance leakage", {"part": "leakage"}),
    ("clock_power_mw", "clock buffers, SRAM clock gates, clock gates",
     {"classes": ["Clock buffers", "SRAM clock gates", "Clock gates"]}),
    ("sequential_power_mw", "flops, unused spare flops",
     {"classes": ["Flops behind clock gates", "Flops on the ungated tree", "Unused spare flops"]}),
    ("combinational_power_mw", "unused spare clock gates, other logic, fill and tap cells",
     {"classes": ["Unused spare clock gates", "Other logic", "Fill and tap cells"]}),
    ("macro_power_mw", "macros and the fixed per-macro figure", {"classes": MACRO_CLASSES + ["fixed"]}),
    ("power_mw", "sum", {"classes": ["sum"]}),
]


class Failure(Exception):
    pass


def log(message):
    print(f"power_by_class: {message}", flush=True)


def read_text(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} {path}")
    with open(path) as stream:
        return stream.read()


# Read the per-instance power table
def read_instances(path):
    text = read_text(path, "instance power table")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise Failure(f"{path}: the last line has no line end, so the table is cut short")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}: {line[:120]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: a power is not a number: {line[:120]}")
        # Liberty's internal power may be slightly negative, so only the sign of leakage is held.
        if not all(math.isfinite(value) for value in values) or values[2] < 0.0:
            raise Failure(f"{path}:{number}: a power is not finite, or leakage is negative: {line[:120]}")
        if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * values[3]:
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total")
        rows.append((fields[0], fields[1], values))
    if not rows:
        raise Failure(f"{path}: no instance")
    log(f"{path}: {len(rows)} instances")
    return rows


# Read the activity file: toggles per second and duty per pin or port
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    text = read_text(path, "activity file")
    activity = {}
    lines = text.splitlines()
    applier = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("foreach "):
            applier = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Failure(f"{path}:{number}: not an activity line: {line[:120]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise Failure(f"{path}:{number}: activity is not a number: {line[:120]}")
        if not (math.isfinite(toggles) and toggles >= 0.0 and 0.0 <= duty <= 1.0):
            raise Failure(f"{path}:{number}: activity out of range: {line[:120]}")
        activity[name] = (toggles, duty)
    # The file ends with the loop that applies the figures, six lines.
    if applier is None or len(lines) - applier + 1 != 6 or lines[-1] != "}":
        raise Failure(f"{path}: the closing loop that applies the figures is missing, so the file is cut short")
    log(f"{path}: {len(activity)} pins and ports")
    return activity


# Read the activity table of an own power run (flow/power/power.tcl)
# It closes with the count of its rows, so a table cut short is seen.
def read_activity_table(path):
    text = read_text(path, "activity table")
    lines = text.splitlines()
    if not lines or lines[0].split("\t") != ["pin", "toggles_per_s", "duty", "origin"]:
        raise Failure(f"{path}: the header is not pin toggles_per_s duty origin")
    activity = {}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if ended:
            raise Failure(f"{path}:{number}: a line after the closing count")
        if fields[0] == "end" and len(fields) == 2:
            if fields[1] != str(number - 2):
                raise Failure(f"{path}: the closing count is {fields[1]}, the table has {number - 2} rows")
            ended = True
            continue
        if len(fields) != 4:
            raise Failure(f"{path}:{number}: not a pin, rate, duty and origin: {line[:120]}")
        try:
            toggles, duty = float(fields[1]), float(fields[2])
        except ValueError:
            raise Failure(f"{path}:{number}: activity is not a number: {line[:120]}")
        if not (math.isfinite(toggles) and toggles >= 0.0 and 0.0 <= duty <= 1.0):
            raise Failure(f"{path}:{number}: activity out of range: {line[:120]}")
        activity[fields[0]] = (toggles, duty)
    if not ended:
        raise Failure(f"{path}: no closing count, so the table is cut short")
    log(f"{path}: {len(activity)} pins and ports")
    return activity


# Read a flat netlist: cells, scalar pin connections, aliases
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT = re.compile(r"^\s*input\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = read_text(path, "netlist")
    start = text.find("module ")
    if start < 0 or "endmodule" not in text:
        raise Failure(f"{path}: no module")
    body = text[text.index(";", start) + 1:text.rindex("endmodule")]
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("input", "output", "inout", "wire", "assign", "module", "reg", "supply0", "supply1"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
        if name in instances:
            raise Failure(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    aliases = [(plain(left), plain(right)) for left, right in ASSIGN.findall(body)]
    inputs = {plain(name) for name in PORT.findall(body)}
    if not instances:
        raise Failure(f"{path}: no instance")
    log(f"{path}: {len(instances)} instances, {len(aliases)} assigns")
    return instances, aliases, inputs


# Trace the clock trees from the clock ports
# A clock net is a root port or the output of a buffer, inverter or clock gate whose input is a
# clock net. Every clock net keeps the port that it comes from.
def trace_clocks(instances, aliases, roots):
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks[net].append((name, pin))
    alias_of = collections.defaultdict(list)
    for left, right in aliases:
        alias_of[right].append(left)
    root_of = {root: root for root in roots}
    gate_of = {root: None for root in roots}
    buffers = set()
    gates = {}
    others = collections.Counter()
    queue = collections.deque(roots)
    while queue:
        net = queue.popleft()
        following = [(alias, gate_of[net]) for alias in alias_of.get(net, [])]
        for name, pin in sinks.get(net, []):
            cell, pins = instances[name]
            if pin in OUTPUT_PINS:
                continue
            if BUFFER_CELLS.match(cell) and pin == "A":
                buffers.add(name)
                following.append((pins.get("Y"), gate_of[net]))
            elif cell.startswith("ICG") and pin == "CLK":
                gates[name] = pins.get("GCLK")
                following.append((pins.get("GCLK"), name))
            elif cell.startswith(("DFF", "SDF")) and pin == "CLK":
                continue
            elif cell in MACROS and pin in (port for port, _ in MACROS[cell][1]):
                continue
            else:
                others[f"{cell}.{pin}"] += 1
        for output, gate in following:
            if output and output not in root_of:
                root_of[output] = root_of[net]
                gate_of[output] = gate
                queue.append(output)
    return root_of, gate_of, buffers, gates, others, sinks


# SRAM clock gates: clock gates whose gated clock reaches macro clock pins alone
def sram_clock_gates(instances, gates, sinks):
    found = {}
    for gate, output in gates.items():
        ends = []
        queue = collections.deque([output])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen or net is None:
                continue
            seen.add(net)
            for name, pin in sinks.get(net, []):
                cell, pins = instances[name]
                if pin in OUTPUT_PINS:
                    continue
                if BUFFER_CELLS.match(cell) and pin == "A":
                    queue.append(pins.get("Y"))
                else:
                    ends.append((cell, pin))
        macro_pins = [end for end in ends if end[0] in MACROS]
        if macro_pins and len(macro_pins) == len(ends):
            found[gate] = instances[gate][0]
    return found


def to_mw(watts):
    return watts * 1000.0


# Unused spares: cells named spare_* whose clock pin (CLK of a flop or clock gate) and, for a
# flop, SI are driven by a tie cell (TIEHI*, TIELO*). They are on no clock tree by design and
# get classes of their own; a used spare, or a flop of another name, is classed as before.
def unused_spares(instances):
    ties = {net for cell, pins in instances.values() if TIE_CELLS.match(cell)
            for pin, net in pins.items() if pin in ("H", "L")}
    spares = {}
    for name, (cell, pins) in instances.items():
        if not name.startswith("spare_") or pins.get("CLK") not in ties:
            continue
        if cell.startswith(FLOP_CELLS) and pins.get("SI") in ties:
            spares[name] = "Unused spare flops"
        elif cell.startswith("ICG"):
            spares[name] = "Unused spare clock gates"
    return spares


# Sum the instances by class
def classify(rows, instances, buffers, sram_gates, gate_of, spares, source):
    sums = {name: [0, [0.0] * 4] for name in CLASSES}
    seen = set()
    for name, cell, values in rows:
        if name in instances:
            if instances[name][0] != cell:
                raise Failure(f"{source}: {name} is {cell}, the netlist has {instances[name][0]}")
            seen.add(name)
        elif PHYSICAL_CELLS.match(cell):
            if values[3] > 0.0:
                raise Failure(f"{source}: physical cell {name} ({cell}) draws {values[3]} W")
        else:
            raise Failure(f"{source}: {name} ({cell}) is not in the netlist")
        if cell in MACROS:
            kind = MACROS[cell][0]
        elif PHYSICAL_CELLS.match(cell):
            kind = "Fill and tap cells"
        elif name in spares:
            kind = spares[name]
        elif name in sram_gates:
            kind = "SRAM clock gates"
        elif cell.startswith("ICG"):
            kind = "Clock gates"
        elif cell.startswith(FLOP_CELLS):
            clock_net = instances[name][1].get("CLK") if name in instances else None
            if clock_net not in gate_of:
                raise Failure(f"{source}: flop {name} has no traced clock at its CLK pin")
            kind = "Flops behind clock gates" if gate_of[clock_net] else "Flops on the ungated tree"
        elif name in buffers:
            kind = "Clock buffers"
        else:
            kind = "Other logic"
        sums[kind][0] += 1
        for index in range(4):
            sums[kind][1][index] += to_mw(values[index])
    missing = [name for name in instances if name not in seen]
    if missing:
        raise Failure(f"{source}: {len(missing)} netlist instances have no power row, such as {missing[:3]}")
    total = [sum(to_mw(values[index]) for _, _, values in rows) for index in range(4)]
    counts = collections.Counter(cell for _, cell, _ in rows if cell in MACROS)
    return sums, total, counts


def read_limits(path):
    try:
        return tomllib.loads(read_text(path, "limits file"))
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: {error}")


# The limits' fixed figure per macro
def fixed_macro_power(limits_path, counts):
    limits = read_limits(limits_path)
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Failure(f"{limits_path}: no [power] macro_mw table")
    fixed = 0.0
    for cell, count in counts.items():
        if cell not in table:
            raise Failure(f"{limits_path}: no macro_mw for {cell}")
        fixed += count * float(table[cell])
    return fixed, limits.get("power", {}).get("workload")


# Clock and enable rates of every macro pin
def macro_rates(instances, root_of, activity, activity_path):
    def lookup(name, pin, net):
        for key in (f"{name}.{pin}", net):
            if key in activity:
                return activity[key]
        raise Failure(f"{activity_path}: no activity for pin {name}.{pin} (net {net})")

    reference = {}
    for root in set(root_of.values()):
        if root not in activity or activity[root][0] <= 0.0:
            raise Failure(f"{activity_path}: no toggle rate for the clock port {root}")
        reference[root] = activity[root][0]
    rows = []
    for cell, (kind, ports) in MACROS.items():
        for name in sorted(n for n, (c, _) in instances.items() if c == cell):
            pins = instances[name][1]
            for clock_pin, enable_pins in ports:
                net = pins.get(clock_pin)
                if net is None:
                    raise Failure(f"netlist: {name} has no net on {clock_pin}")
                if net not in root_of:
                    raise Failure(f"netlist: no clock port reaches {name}.{clock_pin} (net {net})")
                root = root_of[net]
                toggles, _ = lookup(name, clock_pin, net)
                enables = []
                for enable_pin in enable_pins:
                    enable_net = pins.get(enable_pin)
                    if enable_net is None:
                        raise Failure(f"netlist: {name} has no net on {enable_pin}")
                    enables.append((enable_pin, 100.0 * lookup(name, enable_pin, enable_net)[1]))
                rows.append({"instance": name, "cell": cell, "kind": kind, "clock_pin": clock_pin, "net": net,
                             "root": root, "rises": 100.0 * toggles / reference[root], "enables": enables})
    return rows, reference


# Tables
def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:.2f}"


def class_rows(sums, total, fixed, compare=None):
    rows = []
    for name in CLASSES:
        count, values = sums[name]
        row = [name, count] + ([figure(value) for value in values] if count else ["-"] * 4)
        if compare is not None:
            other = compare[0][name][1][3]
            row += [figure(other), f"{values[3] - other:+.2f}"]
        rows.append(row)
    row = ["Instance total", sum(count for count, _ in sums.values())] + [figure(value) for value in total]
    if compare is not None:
        row += [figure(compare[1][3]), f"{total[3] - compare[1][3]:+.2f}"]
    rows.append(row)
    row = ["Fixed per-macro figure", "", "", "", "", figure(fixed)]
    if compare is not None:
        row += [figure(compare[2]), f"{fixed - compare[2]:+.2f}"]
    rows.append(row)
    row = ["Sum", "", "", "", "", figure(total[3] + fixed)]
    if compare is not None:
        row += [figure(compare[1][3] + compare[2]), f"{total[3] + fixed - compare[1][3] - compare[2]:+.2f}"]
    rows.append(row)
    return rows


def rate_rows(rates):
    rows = []
    for rate in rates:
        enables = rate["enables"] + [("-", None)] * (2 - len(rate["enables"]))
        row = [rate["instance"], rate["clock_pin"], rate["net"], rate["root"], f"{rate['rises']:.1f}"]
        for pin, share in enables:
            row += [pin, "-" if share is None else f"{share:.1f}"]
        rows.append(row)
    return rows


def kind_rows(rates):
    groups = collections.OrderedDict()
    for rate in rates:
        key = (rate["kind"], rate["clock_pin"], rate["root"])
        groups.setdefault(key, []).append(rate)
    rows = []
    for (kind, clock_pin, root), members in groups.items():
        rises = [member["rises"] for member in members]
        row = [kind, clock_pin, root, len(members), f"{min(rises):.1f} to {max(rises):.1f}"]
        for index in range(2):
            if index < len(members[0]["enables"]):
                shares = [member["enables"][index][1] for member in members]
                row += [members[0]["enables"][index][0], f"{min(shares):.1f} to {max(shares):.1f}"]
            else:
                row += ["-", "-"]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by class, and macro clock and enable rates")
    parser.add_argument("folder", help="output folder of the power run: power/instances.tsv, activity/activity.tcl, report.json")
    parser.add_argument("--netlist", help="netlist of the layout (default FOLDER/layout/final.v)")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "afbin.limits.toml"))
    parser.add_argument("--no-report", action="store_true", help="the folder has no sign-off report to compare with")
    parser.add_argument("--compare", help="another power run's folder on the same netlist, shown beside this one")
    parser.add_argument("--compare-label", default="other")
    parser.add_argument("--title", default="Power by class")
    parser.add_argument("--output", help="reStructuredText file for the tables")
    arguments = parser.parse_args()

    try:
        folder = arguments.folder
        netlist = arguments.netlist or os.path.join(folder, "layout", "final.v")
        instances_path = os.path.join(folder, "power", "instances.tsv")
        activity_path = os.path.join(folder, "activity", "activity.tcl")
        if not os.path.exists(activity_path) and os.path.exists(os.path.join(folder, "activity", "activity.tsv")):
            activity_path = os.path.join(folder, "activity", "activity.tsv")
        report = None
        if not arguments.no_report:
            report_path = os.path.join(folder, "report.json")
            try:
                report = json.loads(read_text(report_path, "sign-off report"))["figures"]
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                raise Failure(f"{report_path}: no figures: {error}")

        # Netlist and clock trees
        instances, aliases, inputs = read_netlist(netlist)
        limits = read_limits(arguments.limits)
        roots = [clock["name"] for clock in limits.get("timing", {}).get("clock", []) if clock.get("name") != "*"]
        if not roots or any(root not in inputs for root in roots):
            raise Failure(f"clock ports {roots} of {arguments.limits} are not all inputs of {netlist}")
        root_of, gate_of, buffers, gates, others, sinks = trace_clocks(instances, aliases, roots)
        sram_gates = sram_clock_gates(instances, gates, sinks)
        spares = unused_spares(instances)
        spare_counts = collections.Counter(spares.values())
        spare_text = (f"{spare_counts['Unused spare flops']} unused spare flops and "
                      f"{spare_counts['Unused spare clock gates']} unused spare clock gates left out of the clock trees")
        log(f"{spare_text} (spare_*, clock pin and, for a flop, SI tie-driven)")
        log(f"clock trees from {', '.join(roots)}: {len(root_of)} nets, {len(buffers)} buffers and inverters, "
            f"{len(gates)} clock gates, {len(sram_gates)} of them SRAM clock gates")
        for cell, count in collections.Counter(sram_gates.values()).items():
            log(f"SRAM clock gates on {cell}: {count}")
        for use, count in sorted(others.items()):
            log(f"clock net also reaches {use}: {count} pins, counted as other logic")
        pin_buffers = [name for name in instances if name.startswith("clk_sram_buffer_")]
        if any(name not in buffers for name in pin_buffers):
            raise Failure("an SRAM pin buffer clk_sram_buffer_* is not on a clock tree")

        # Classes
        rows = read_instances(instances_path)
        sums, total, counts = classify(rows, instances, buffers, sram_gates, gate_of, spares, instances_path)
        fixed, _ = fixed_macro_power(arguments.limits, counts)
        compare = None
        if arguments.compare:
            other_rows = read_instances(os.path.join(arguments.compare, "power", "instances.tsv"))
            other_sums, other_total, other_counts = classify(other_rows, instances, buffers, sram_gates, gate_of, spares,
                                                             arguments.compare)
            compare = (other_sums, other_total, fixed_macro_power(arguments.limits, other_counts)[0])

        # Macro rates
        if activity_path.endswith(".tsv"):
            activity = read_activity_table(activity_path)
        else:
            activity = read_activity(activity_path)
        rates, reference = macro_rates(instances, root_of, activity, activity_path)

        # Checks
        problems = []
        class_sum = sum(values[3] for _, values in sums.values())
        if abs(class_sum - total[3]) > TOLERANCE_MW:
            problems.append(f"the classes add up to {class_sum:.3f} mW, the instances to {total[3]:.3f} mW")
        checks = []
        if report is not None:
            mine = {"fixed": fixed, "sum": total[3] + fixed}
            mine.update({name: values[3] for name, (_, values) in sums.items()})
            for key, label, parts in SIGNOFF_FIGURES:
                if key not in report or not isinstance(report[key], (int, float)):
                    raise Failure(f"report.json has no figure {key}")
                if "part" in parts:
                    value = total[PARTS.index(parts["part"])]
                else:
                    value = sum(mine[name] for name in parts["classes"])
                difference = value - report[key]
                verdict = "agrees" if abs(difference) <= TOLERANCE_MW else "DIFFERS"
                checks.append([key, label, figure(report[key]), figure(value), f"{difference:+.3f}", verdict])
                if verdict != "agrees":
                    problems.append(f"{key} is {report[key]:.3f} mW in report.json, {value:.3f} mW from the {label}")

        # Print and write
        headers = ["Class", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW"]
        if compare is not None:
            headers += [f"{arguments.compare_label} mW", "Difference mW"]
        sections = [
            (arguments.title, "", simple_table(headers, class_rows(sums, total, fixed, compare))),
        ]
        if checks:
            sections.append(("Agreement with the sign-off report", "",
                             simple_table(["report.json", "Classes", "Report mW", "Classes mW", "Difference mW", "Verdict"], checks)))
        sections.append(("Macro clock and enable rates by kind",
                         "Rises: share of the reference clock's rising edges at which the pin rises. "
                         "High: share of the time that the enable is high.",
                         simple_table(["Kind", "Clock pin", "Reference", "Macros", "Rises %", "Enable", "High %",
                                       "Enable", "High %"], kind_rows(rates))))
        sections.append(("Macro clock and enable rates", "",
                         simple_table(["Instance", "Clock pin", "Net", "Reference", "Rises %", "Enable", "High %",
                                       "Enable", "High %"], rate_rows(rates))))
        sources = [f"instance power: {instances_path}", f"activity: {activity_path}", f"netlist: {netlist}",
                   f"fixed per-macro figure: {os.path.relpath(arguments.limits, ROOT)} [power] macro_mw"]
        if report is not None:
            sources.append(f"sign-off report: {os.path.join(folder, 'report.json')}")
        if compare is not None:
            sources.append(f"compared with ({arguments.compare_label}): {os.path.join(arguments.compare, 'power', 'instances.tsv')}")
        reference_text = ", ".join(f"{root} {toggles / 2e6:.2f} MHz" for root, toggles in sorted(reference.items()))
        text = [".. Generated by python3 runs/power_by_class.py; do not edit.", ""]
        for title, note, table in sections:
            print()
            print(title)
            print(table)
            text += [title, "-" * len(title), ""] + ([note, ""] if note else []) + [table, ""]
        text += ["Inputs:", ""] + [f"- {source}" for source in sources]
        text += [f"- reference clocks from the activity of their ports: {reference_text}", ""]
        print()
        for source in sources:
            log(source)
        log(f"reference clocks: {reference_text}")
        if arguments.output:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
            with open(arguments.output, "w") as stream:
                stream.write("\n".join(text))
            log(f"wrote {arguments.output}")
        if problems:
            for problem in problems:
                log(f"FAIL: {problem}")
            return 1
        summary = f"{total[3]:.1f} mW of instances + {fixed:.1f} mW fixed = {total[3] + fixed:.1f} mW"
        log(f"PASS: {summary}" + (", as report.json gives" if report is not None else "") + f"; {spare_text}")
        return 0
    except Failure as failure:
        log(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
