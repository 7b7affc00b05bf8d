"""Cell models for the scan flush test"""

import argparse
import glob
import os
import re
import subprocess
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]


def log(message):
    print(f"cells: {message}", flush=True)


def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cells: FLOW_HOME is not set")
    return os.path.join(flow_home, "platforms", "asap7")


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"cells: missing {path}")
    with open(path) as stream:
        return stream.read()


# Cells from the kit's Liberty
# Verilator runs the kit's Verilog flop primitives as if transparent: a
# two-flop chain passed its input through in one edge. Liberty's functions
# and ff groups give edge-triggered models, and one source serves every cell.
# Liberty has no model of the clock gate.
def liberty_models(kit, tag, folder):
    libraries = []
    for group in GROUPS:
        pattern = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{THRESHOLDS[tag]}_TT_nldm_*.lib*")
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"cells: no Liberty matches {pattern}")
        libraries.append(found[-1])
    output = os.path.join(folder, f"liberty_{tag}.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {library}" for library in libraries)
    command = ["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {output}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(output):
        sys.exit(f"cells: yosys failed on the {tag} libraries: {result.stderr.strip()[-400:]}")
    return read(output)


# Physical cells from the kit's empty models
def physical_models(kit, tag):
    text = read(os.path.join(kit, "verilog", "stdcell", "empty.v"))
    return text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{tag}")


# Clock gates as the kit's Liberty describes them
# Repair may resize a gate to any drive of the kit, so every one gets a model.
def clock_gate_models(kit, tag):
    library = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_SEQ_{THRESHOLDS[tag]}_TT_nldm_220123.lib")
    names = sorted(set(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", read(library))))
    if not names:
        sys.exit(f"cells: no clock gate in {library}")
    models = []
    for name in names:
        models.append(f"""
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // Latch open while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
""")
    return "".join(models)


def main():
    parser = argparse.ArgumentParser(description="Write cell models for Verilator")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    kit = kit_folder()
    written = []
    for tag in THRESHOLDS:
        path = os.path.join(arguments.folder, f"cells_{tag}.v")
        text = "`timescale 1ns/10ps\n" + liberty_models(kit, tag, arguments.folder) + physical_models(kit, tag)
        text += clock_gate_models(kit, tag)
        with open(path, "w") as stream:
            stream.write(text)
        count = len(re.findall(r"^module\b", text, flags=re.M))
        log(f"{path}: {count} models")
        written.append(path)
    print("\n".join(written))


if __name__ == "__main__":
    main()
