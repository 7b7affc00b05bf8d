# Archerfish-BIN build

include tools/tools.mk

DESIGN := afbin
BUILD := build/$(DESIGN)
SDC := flow/afbin.sdc
PYTHON := python3

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: all synth floorplan place cts route eco final bench model-test unit-test lint signoff-sources signoff-early test clean FORCE

all: final

# RTL files
# design.json lists them. Until it exists the package comes first and the modules follow.
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
else
RTL_FILES := rtl/afbin_pkg.sv $(filter-out rtl/afbin_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES :=
endif

# Write a content stamp
# The stamp changes only when the sums of its inputs or the command change, so a step runs
# again when the content of its inputs changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(SDC)
SYNTH_ENV = TOP=$(DESIGN) OUT_DIR=$(BUILD) SDC_FILE=$(SDC) RTL_LIST=$(BUILD)/1_synth.f RTL_INCLUDES="$(RTL_INCLUDES)" THREADS=$(THREADS)

$(BUILD)/1_synth.sum: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_ENV) $(SYNTH))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	@printf '%s\n' $(RTL_FILES) > $(BUILD)/1_synth.f
	$(SYNTH_ENV) $(SYNTH) 2>&1 | tee $(BUILD)/1_synth.log
	@grep -h '\[FLOW-040\]' $(BUILD)/1_synth.log | tee -a $(BUILD)/1_synth_summary.txt

synth: $(BUILD)/1_synth.v

# Layout stages
# Each stage script reads the database in IN and writes OUT, with DEF (and GDS at the end)
# beside it. A stage's inputs are the database before it, its own script, the shared steps,
# the settings, the constraints and the helper scripts that it sources, so a new script for
# a later stage leaves the earlier stages as they are.
STAGES := floorplan place cts route eco final
floorplan_in := $(BUILD)/1_synth.v
floorplan_out := $(BUILD)/2_floorplan
floorplan_helpers := flow/macros.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl flow/picture.tcl
place_in := $(BUILD)/2_floorplan.odb
place_out := $(BUILD)/3_place
place_helpers := flow/scan_stitch.tcl flow/spares.tcl flow/picture.tcl
cts_in := $(BUILD)/3_place.odb
cts_out := $(BUILD)/4_cts
cts_helpers := flow/corners.tcl flow/picture.tcl tools/layout.tcl
route_in := $(BUILD)/4_cts.odb
route_out := $(BUILD)/5_route
route_helpers := flow/corners.tcl flow/picture.tcl flow/clock_picture.tcl tools/layout.tcl flow/detailed_route.tcl
eco_in := $(BUILD)/5_route.odb
eco_out := $(BUILD)/5_eco
eco_helpers := flow/corners.tcl flow/clock_balance.tcl tools/layout.tcl flow/detailed_route.tcl
final_in := $(BUILD)/5_eco.odb
final_out := $(BUILD)/6_final
final_helpers := flow/corners.tcl flow/picture.tcl flow/clock_picture.tcl flow/merge_gds.py flow/final_views.tcl tools/layout.tcl
FLOW_BASE := flow/common.tcl flow/config.tcl $(SDC)

define stage_rules
$(1)_inputs := $($(1)_in) flow/$(1).tcl $(FLOW_BASE) $($(1)_helpers)

$(BUILD)/$(1).sum: $$($(1)_inputs) FORCE
	$$(call stamp,$$($(1)_inputs),$(PNR_VERSION) $$(call PNR_RUN,flow/$(1).tcl,$($(1)_out).log))

$($(1)_out).odb: $(BUILD)/$(1).sum
	@echo "$(1): $($(1)_in) to $$@"
	IN=$($(1)_in) OUT=$$@ DEF=$($(1)_out).def GDS=$($(1)_out).gds THREADS=$(THREADS) $$(call PNR_RUN,flow/$(1).tcl,$($(1)_out).log)
	@test -s $$@ || { echo "$(1): flow/$(1).tcl wrote no $$@"; exit 1; }

$(1): $($(1)_out).odb
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

# Bench files and runs from design.json
# The project's own bench runs add the macro probes, which judge each SRAM's reads and writes.
# They come from tests/probes, not from the locked tb/afbin_probes.sv, whose head/tail probe
# assumes both macro ports on the ungated clk; the SRAM clock gates stop each port's clock in
# the cycles without its access. Sign-off's bench may not reach inside the design, so
# design.json leaves them out.
BENCH_PROBES := ["tests/probes/afbin_probes.sv"]
BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

$(BUILD)/bench.f: design.json FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import glob, json; \
	d = json.load(open("design.json")); b = d["bench"]; \
	words = ["+incdir+" + i for i in (d["inc"] or []) + (b.get("inc") or [])]; \
	words += ["+define+" + k for k in (b.get("defines") or [])]; \
	words += ["--timescale " + b["timescale"]] if b.get("timescale") else []; \
	words += dict.fromkeys(d["files"] + sorted(glob.glob("tb/models/*.v")) + ["$(CELL_MODELS)"] + b["files"] + $(BENCH_PROBES)); \
	print(*words, sep="\n")' > $@

$(BUILD)/bench.runs: design.json FORCE
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; \
	d = json.load(open("design.json")); \
	runs = [run + " +period_ns=%g" % d["clocks"][0]["period_ns"] for run in d["bench"]["plusargs"]]; \
	print("".join(run + "\n" for run in runs), end="")' > $@

# Bench
# Every run goes, a failed one too; the bench fails when any run failed or none ran.
bench: $(BUILD)/bench.f $(BUILD)/bench.runs
	@passed=0; failed=0; number=0; \
	while IFS= read -r arguments; do \
	  number=$$((number + 1)); log=$(BUILD)/bench_$$number.log; \
	  echo "bench: run $$number: $$arguments"; \
	  if $(call SIM_RUN,$(BUILD)/bench.f,$(BENCH_TOP),$$arguments) > $$log 2>&1 \
	     && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "bench: run $$number passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: run $$number FAILED, see $$log"; tail -n 5 $$log; \
	  fi; \
	done < $(BUILD)/bench.runs; \
	[ $$number -gt 0 ] || echo "bench: design.json lists no run"; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# Bench tests on bad inputs
# The macro probes stop each planted macro fault, the latency limit stops a run whose
# vectors ask one cycle less than the first append takes, and each interface-rule step of
# the flush, commit and resets runs stops on a forbidden outcome.
.PHONY: bench-tests
bench-tests:
	THREADS=$(THREADS) PROBES_BUILD=$(BUILD)/probes_test sh tb/afbin_probes_test.sh
	THREADS=$(THREADS) PROBES_BUILD=$(BUILD)/probes_gated_test sh tests/probes/probes_test.sh
	BENCH_BUILD=$(BUILD)/bench_verilator THREADS=$(THREADS) bash tests/bench/run.sh
	BENCH_BUILD=$(BUILD)/bench_verilator sh tests/bench/bad_limit.sh
	BENCH_BUILD=$(BUILD)/bench_verilator sh tests/bench/bad_rules.sh

# Model tests
model-test:
	$(PYTHON) -m unittest discover -s model/tests -v

# Lint
lint:
	$(call LINT_RUN,$(DESIGN),$(CELL_MODELS) $(wildcard tb/models/*.v),$(RTL_FILES))

# Unit benches
UNIT_BENCHES := tests/unit/lane/run.sh tests/unit/lane/bad_last.sh tests/unit/front/run.sh tests/unit/back/walk_adm_xbar/run.sh tests/unit/back/blw_rel/run.sh tests/unit/ram/run.sh tests/unit/ram/bad_gate.sh
unit-test:
	@failed=""; for bench in $(UNIT_BENCHES); do \
	  echo "unit: $$bench"; bash $$bench || failed="$$failed $$bench"; done; \
	[ -z "$$failed" ] || { echo "unit: failed:$$failed"; exit 1; }

# Cell model writer of the scan flush and the busy-scene run, on bad inputs
CELLS_BAD_BUILD ?= $(BUILD)/checks/cells_bad
.PHONY: cells-bad-inputs
cells-bad-inputs:
	sh tests/scan/cells_bad.sh $(CELLS_BAD_BUILD)

# Sign-off on the sources
# Four cores keep the mutant runs within the machine's memory beside other work. The goals
# need the die area of the placement check, so they run in signoff-layout.
signoff-sources:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/sources

# Sign-off of the constraints (signoff --early)
# On the final layout's DEF it also judges whether each exception and port constraint
# matches real paths (the synthesised netlist has no scan chains yet).
EARLY_INPUT ?= $(BUILD)/6_final.def
signoff-early: $(EARLY_INPUT)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_INPUT) --out build/signoff/early

# Project checks on the final layout
include flow/checks/checks.mk
# Metal-only ECO stage on the final database, a flow variant of its own
include flow/eco_variant.mk
# Layout sign-off in CI, floorplan check, four-state reset runs and the whole sign-off
include flow/checks/signoff.mk
# Hand-off views of the final layout
include flow/views/views.mk
# Power by class and the busy scene, outside sign-off
include flow/power/power.mk

# Continuous integration
# Every step runs, a failed one too. tests/known_misses.txt names each step that fails
# today, with its reason: such a step must still fail, and every other step must pass,
# so a miss is never hidden and a mended one must leave the list.
TEST_STEPS := model-test unit-test bench bench-tests signoff-sources synth eqcheck-synth eqcheck-test \
  final eqcheck-final signoff-early signoff-layout hold-buffers slvt-share outline clock-report \
  scan-test layout-test floorplan-check floorplan-test spare-report spare-test reset-x
KNOWN_MISSES := $(shell sed -n 's/^\([a-z-]*\) .*/\1/p' tests/known_misses.txt 2>/dev/null)
test:
	@passed=0; failed=0; missed=""; listed=""; mended=""; began=$$(date +%s); \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; started=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then status=0; else status=1; fi; \
	  echo "test: $$step took $$(($$(date +%s) - started)) s"; \
	  if [ $$status -eq 0 ]; then \
	    case " $(KNOWN_MISSES) " in *" $$step "*) mended="$$mended $$step"; echo "test: $$step passed but is listed as a miss";; \
	      *) passed=$$((passed + 1));; esac; \
	  else \
	    case " $(KNOWN_MISSES) " in *" $$step "*) listed="$$listed $$step"; echo "test: $$step FAILED, a listed miss";; \
	      *) failed=$$((failed + 1)); missed="$$missed $$step"; echo "test: $$step FAILED";; esac; \
	  fi; \
	done; \
	[ -z "$$listed" ] || echo "test: listed misses:$$listed (see tests/known_misses.txt)"; \
	[ -z "$$mended" ] || echo "test: passed but listed:$$mended; take them off tests/known_misses.txt"; \
	[ -z "$$missed" ] || echo "test: missed:$$missed"; \
	echo "test: $$passed passed, $$failed failed, $$(echo $$listed | wc -w) listed misses, $$(($$(date +%s) - began)) s"; \
	[ $$failed -eq 0 ] && [ -z "$$mended" ]

clean:
	rm -rf $(BUILD)
