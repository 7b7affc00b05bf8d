"""Verilator models of the kit's cells, for the scan flush test and the gate-level power run

Usage: tools/cells.py FOLDER [--netlist NETLIST --macros MODEL...]

Writes FOLDER/cells_R.v, cells_L.v and cells_SL.v, one file per threshold flavour with every
cell of the kit's TT Liberty (AO, INVBUF, OA, SIMPLE, SEQ) and the kit's physical cells, and
FOLDER/cells.f, which lists them. Prints the paths. With --netlist, every master of the
netlist must be a written model or a module of the macro models.
"""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMBINATIONAL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def log(message):
    print(f"cells: {message}", flush=True)


def fail(message):
    print(f"cells: FAIL: {message}", flush=True)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        return stream.read()


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(kit):
        fail(f"no kit folder {kit}")
    return kit


def liberty_file(kit, group, tag):
    pattern = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{THRESHOLDS[tag]}_TT_nldm_*.lib*")
    found = sorted(glob.glob(pattern))
    if not found:
        fail(f"no Liberty matches {pattern}")
    return found[-1]


# Liberty reader: groups with their attributes and subgroups
# Enough of the syntax for the kit's files: comments, quoted strings, line continuations, and
# simple attributes that end at the line's end without a semicolon.
def parse_liberty(path):
    text = read(path)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)[ \t]*:[ \t]*("[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = {"name": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = token.match(text, position)
        if not match:
            fail(f"{path}: unparsed Liberty text near: {text[position:position + 80].strip()!r}")
        position = match.end()
        if match.group(1):
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if not stack:
                fail(f"{path}: unbalanced braces")
    if len(stack) != 1:
        fail(f"{path}: {len(stack) - 1} groups not closed")
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return [group for group in libraries[0]["groups"] if group["name"] == "cell"]


def subgroups(group, name):
    return [sub for sub in group["groups"] if sub["name"] == name]


# Liberty expression to Verilog: ! or ' for not, * & or space for and, + | for or, ^ for xor
def expression(text, pins, where):
    if not re.fullmatch(r"[\w\s!*&+|^()]+", text):
        fail(f"{where}: expression {text!r} has an operator this writer does not translate")
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in pins:
            fail(f"{where}: expression {text!r} names {name}, which is not a pin or state of the cell")
    text = re.sub(r"(?<=[\w)])\s+(?=[\w(!])", " & ", text.strip())
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


# Edge of a clocked_on or enable expression: "CLK" or "!CLK"
def clock_edge(text, where):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", text)
    if not match:
        fail(f"{where}: clock {text!r} is not one pin or its inverse")
    return ("negedge" if match.group(1) else "posedge"), match.group(2), ("~" if match.group(1) else "")


# Sequential cells from their Liberty ff, latch and clock-gate groups
# The kit's Verilog flops are built on table primitives, which Verilator runs as if transparent:
# a two-flop chain passed its input through in one edge. Each flop and latch here starts with
# its true output Q at 0, as the RTL's registers do, so a register without reset holds the same
# value as in the RTL until its first write: a state variable that drives a QN pin starts at 1.
def sequential_model(cell, path):
    name = cell["args"]
    where = f"{path}: {name}"
    pins = [pin for pin in subgroups(cell, "pin")]
    inputs = [pin["args"] for pin in pins if pin["attrs"].get("direction") == "input"]
    outputs = [pin for pin in pins if pin["attrs"].get("direction") == "output"]
    if not inputs or not outputs:
        fail(f"{where}: no input or no output pin")
    # Ports in the Liberty's order; internal pins such as a clock gate's IQ are no ports
    ports = [pin["args"] for pin in pins if pin["args"] in inputs or pin in outputs]
    lines = [f"module {name} ({', '.join(ports)});",
             f"  input {', '.join(inputs)};",
             f"  output {', '.join(pin['args'] for pin in outputs)};"]
    ffs = subgroups(cell, "ff")
    latches = subgroups(cell, "latch")
    gates = "clock_gating_integrated_cell" in cell["attrs"]
    if len(ffs) + len(latches) + int(gates) != 1:
        fail(f"{where}: {len(ffs)} ff, {len(latches)} latch groups and clock gate {gates}; one of them is modelled")

    if gates:
        # The Liberty's statetable is the latch of a clock gate: this writer checks its kind and
        # output function and writes the gate's latch itself.
        kind = cell["attrs"]["clock_gating_integrated_cell"]
        functions = {pin["args"]: pin["attrs"].get("state_function") for pin in outputs}
        if kind != "latch_posedge_precontrol" or functions != {"GCLK": "CLK & IQ"} or sorted(inputs) != ["CLK", "ENA", "SE"]:
            fail(f"{where}: clock gate {kind} with outputs {functions} and inputs {inputs} is not the modelled gate")
        lines += ["  reg open;",
                  "  // Latch open while the clock is low",
                  "  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;",
                  "  assign GCLK = CLK & open;",
                  "endmodule", ""]
        return "\n".join(lines)

    group = (ffs or latches)[0]
    variables = [variable.strip() for variable in group["args"].split(",")]
    if len(variables) != 2:
        fail(f"{where}: state variables {group['args']!r}")
    state, inverse = variables
    known = set(inputs) | {state, inverse}
    functions = {}
    for pin in outputs:
        function = pin["attrs"].get("function")
        if function not in (state, inverse):
            fail(f"{where}: output {pin['args']} has function {function!r}, not a state variable")
        functions[pin["args"]] = function
    if len(functions) != len(outputs):
        fail(f"{where}: outputs {functions}")
    # True output Q at 0: a pin named ...N starts at 1, any other at 0
    starts = {int(pin.endswith("N")) ^ int(function == inverse) for pin, function in functions.items()}
    if len(starts) != 1:
        fail(f"{where}: outputs {functions} give no one start value")
    starts_high = starts.pop()
    lines.append(f"  reg {state} = 1'b{int(starts_high)};")
    lines.append(f"  wire {inverse} = ~{state};")

    if ffs:
        attrs = group["attrs"]
        edge, clock, _ = clock_edge(attrs.get("clocked_on", ""), where)
        if "next_state" not in attrs:
            fail(f"{where}: ff without next_state")
        following = expression(attrs["next_state"], known, where)
        events = [f"{edge} {clock}"]
        body = []
        clear = attrs.get("clear")
        preset = attrs.get("preset")
        if clear:
            lines.append(f"  wire clear = {expression(clear, known, where)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {expression(preset, known, where)};")
            events.append("posedge preset")
        if clear and preset:
            both = attrs.get("clear_preset_var1")
            if both not in ("L", "H"):
                fail(f"{where}: clear and preset with clear_preset_var1 {both!r}")
            body.append(f"if (clear && preset) {state} <= 1'b{int(both == 'H')};")
        if clear:
            body.append(f"{'else ' if body else ''}if (clear) {state} <= 1'b0;")
        if preset:
            body.append(f"{'else ' if body else ''}if (preset) {state} <= 1'b1;")
        body.append(f"{'else ' if body else ''}{state} <= {following};")
        lines.append(f"  always @({' or '.join(events)})")
        lines += [f"    {statement}" for statement in body]
    else:
        attrs = group["attrs"]
        if set(attrs) - {"enable", "data_in", "power_down_function"} or "enable" not in attrs or "data_in" not in attrs:
            fail(f"{where}: latch attributes {sorted(attrs)} are not enable and data_in alone")
        _, enable, invert = clock_edge(attrs["enable"], where)
        data = expression(attrs["data_in"], known, where)
        events = sorted({enable} | set(re.findall(r"[A-Za-z_]\w*", data)))
        lines.append(f"  always @({' or '.join(events)})")
        lines.append(f"    if ({invert}{enable}) {state} = {data};")
    for pin, function in functions.items():
        lines.append(f"  assign {pin} = {function};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def sequential_models(kit, tag):
    path = liberty_file(kit, "SEQ", tag)
    cells = parse_liberty(path)
    if not cells:
        fail(f"no cell in {path}")
    if not any("clock_gating_integrated_cell" in cell["attrs"] for cell in cells):
        fail(f"no clock gate in {path}")
    return [cell["args"] for cell in cells], "".join(sequential_model(cell, path) for cell in cells)


# Combinational cells from the kit's Liberty through yosys
# One source serves every threshold flavour; the kit has Verilog models of its RVT cells only.
def combinational_models(kit, tag, folder):
    libraries = [liberty_file(kit, group, tag) for group in COMBINATIONAL_GROUPS]
    output = os.path.join(folder, f"liberty_{tag}.v")
    if os.path.exists(output):
        os.remove(output)
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    command = ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {output}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail("yosys is not on PATH")
    if result.returncode != 0 or not os.path.isfile(output):
        fail(f"yosys failed on the {tag} libraries: {result.stderr.strip()[-400:]}")
    text = read(output)
    # Every cell of the Liberty must have come out with a model
    written = set(MODULE.findall(text))
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as stream:
            names = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", stream.read(), flags=re.M))
        if not names:
            fail(f"no cell in {library}")
        missing = names - written
        if missing:
            fail(f"yosys wrote no model for {len(missing)} cells of {library}: {sorted(missing)[:5]}")
    return text


# Physical cells from the kit's empty models
def physical_models(kit, tag):
    path = os.path.join(kit, "verilog", "stdcell", "empty.v")
    text = read(path)
    if not MODULE.search(text):
        fail(f"no module in {path}")
    return text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}")


# Masters of the netlist: each one a written model or a macro model
def check_netlist(netlist, macros, models):
    text = read(netlist)
    if "module " not in text:
        fail(f"no module in {netlist}")
    masters = set(INSTANCE.findall(text[text.index(";", text.index("module ")) + 1:])) - {"module"}
    used = {master for master in masters if KIT_CELL.search(master)}
    if not used:
        fail(f"no kit cell in {netlist}")
    macro_names = set()
    for path in macros:
        macro_names.update(MODULE.findall(read(path)))
    unmodelled = used - models
    if unmodelled:
        fail(f"{netlist} uses kit cells without a model: {sorted(unmodelled)}")
    unknown = masters - used - macro_names
    if unknown:
        fail(f"{netlist} uses masters that are neither kit cells nor macro models: {sorted(unknown)}")
    log(f"{len(used)} kit cells in {netlist}, each with a model; {len(masters - used)} macro masters")


def main():
    parser = argparse.ArgumentParser(description="Write Verilator models of the kit's cells")
    parser.add_argument("folder")
    parser.add_argument("--netlist", help="netlist whose masters must all have a model")
    parser.add_argument("--macros", nargs="+", default=[], help="macro models of the netlist")
    arguments = parser.parse_args()
    if arguments.macros and not arguments.netlist:
        fail("--macros needs --netlist")
    for path in ([arguments.netlist] if arguments.netlist else []) + arguments.macros:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    kit = kit_folder()
    os.makedirs(arguments.folder, exist_ok=True)
    written = []
    names = set()
    for tag in THRESHOLDS:
        path = os.path.join(arguments.folder, f"cells_{tag}.v")
        sequential_names, sequential_text = sequential_models(kit, tag)
        text = ("`timescale 1ns/1ps\n" + combinational_models(kit, tag, arguments.folder)
                + physical_models(kit, tag) + sequential_text)
        modules = MODULE.findall(text)
        twice = sorted({name for name in modules if modules.count(name) > 1})
        if twice:
            fail(f"{path}: modules written twice: {twice[:5]}")
        foreign = [name for name in modules if not name.endswith(f"_ASAP7_75t_{tag}")]
        if foreign:
            fail(f"{path}: models of another flavour: {foreign[:5]}")
        with open(path, "w") as stream:
            stream.write(text)
        log(f"{path}: {len(modules)} models, {len(sequential_names)} sequential from the Liberty's ff, latch and clock-gate groups")
        names.update(modules)
        written.append(path)
    if arguments.netlist:
        check_netlist(arguments.netlist, arguments.macros, names)
    with open(os.path.join(arguments.folder, "cells.f"), "w") as stream:
        stream.write("\n".join(written) + "\n")
    print("\n".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
