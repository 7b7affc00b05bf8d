"""Cell models for the gate-level power run"""

import argparse
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")
GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
UDP_BLOCK = re.compile(r"`ifdef _udp_def_\w+\s*`else\s*`define _udp_def_\w+\s*primitive.*?endprimitive\s*`endif", re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", re.M)
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def log(message):
    print(f"cells: {message}", flush=True)


def fail(message):
    print(f"cells: FAIL: {message}", flush=True)
    sys.exit(1)


# Combinational cells: the kit's RVT models and renamed copies for LVT and SLVT
# The files also define the kit's flop primitives, which no combinational cell uses and which
# Verilator can't build, so the copies leave them out.
def combinational(kit, folder):
    paths = []
    names = set()
    for group in GROUPS:
        source = os.path.join(kit, f"asap7sc7p5t_{group}_RVT_TT_201020.v")
        if not os.path.isfile(source):
            fail(f"no kit model {source}")
        text = UDP_BLOCK.sub("", open(source).read())
        if "primitive" in text:
            fail(f"{source}: a primitive is left after the known blocks came out")
        for tag in THRESHOLDS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
            path = os.path.join(folder, f"{group}_{tag}.v")
            with open(path, "w") as stream:
                stream.write(copy)
            found = MODULE.findall(copy)
            names.update(found)
            paths.append(path)
    return paths, names


# Sequential cells of the netlist, edge-triggered
# The kit's flop models are built on table primitives, which Verilator runs wrongly. Each flop
# keeps its true state, which starts at 0 as the RTL's registers do, so a register without reset
# holds the same value as in the RTL until its first write.
FLOP = """module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @({edge} CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
"""
PLAIN_FLOP = """module {name} (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  always @({edge} CLK) state <= D;
  assign QN = ~state;
endmodule
"""
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def sequential(cells, folder):
    models = []
    for name in sorted(cells):
        if re.match(r"SDFH", name):
            models.append(FLOP.format(name=name, edge="posedge"))
        elif re.match(r"SDFL", name):
            models.append(FLOP.format(name=name, edge="negedge"))
        elif re.match(r"DFFHQN", name):
            models.append(PLAIN_FLOP.format(name=name, edge="posedge"))
        elif re.match(r"DFFLQN", name):
            models.append(PLAIN_FLOP.format(name=name, edge="negedge"))
        elif re.match(r"ICG", name):
            models.append(CLOCK_GATE.format(name=name))
        else:
            fail(f"no model for the sequential cell {name}")
    path = os.path.join(folder, "sequential.v")
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/1ps\n" + "".join(models))
    return path


def main():
    parser = argparse.ArgumentParser(description="Write Verilator cell models for a netlist")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(arguments.folder, exist_ok=True)

    # Cells of the netlist
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    text = open(arguments.netlist).read()
    masters = set(INSTANCE.findall(text[text.index(";", text.index("module ")) + 1:])) - {"module"}
    used = {master for master in masters if KIT_CELL.search(master)}
    if not used:
        fail(f"no kit cell in {arguments.netlist}")
    macro_names = set()
    for path in arguments.macros:
        macro_names.update(MODULE.findall(open(path).read()))
    unknown = masters - used - macro_names
    if unknown:
        fail(f"{arguments.netlist} uses masters that are neither kit cells nor macro models: {sorted(unknown)}")

    # Models
    paths, names = combinational(kit, arguments.folder)
    paths.append(sequential(used - names, arguments.folder))
    log(f"{len(used)} kit cells in {arguments.netlist}: {len(used & names)} combinational from the kit's models, "
        f"{len(used - names)} sequential written here; {len(masters - used)} macro masters")
    with open(os.path.join(arguments.folder, "cells.f"), "w") as stream:
        stream.write("\n".join(paths) + "\n")
    for path in paths:
        print(path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
