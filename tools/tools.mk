# Tool commands

# Threads for every tool
THREADS := 8

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH := gatesyn tools/synth.tcl

# Layout stage: $(call PNR_RUN,script,log)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR_RUN = laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# Simulation run: $(call SIM_RUN,file list,top,plusargs)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_RUN = poppy sim --threads $(THREADS) -f $(1) --top $(2) --seed 1 $(3)

# Lint: $(call LINT_RUN,top,cell models,sources)
# The kit's clock-gate model is built from a primitive that lint can't build, so it stays a box.
LINT_RUN = gatesyn lint --rules chip --top $(1) --gate ICGx1_ASAP7_75t_R --blackbox ICGx1_ASAP7_75t_R $(addprefix --ours ,$(2)) $(3)

# Kit cell models for simulation and lint
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v \
  tests/models/ICGx8DC_ASAP7_75t_SL.sv
