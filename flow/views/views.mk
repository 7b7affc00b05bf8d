# Hand-off views

.PHONY: views views-check views-check-gds views-check-lef views-check-netlist-logical \
  views-check-netlist-physical views-check-spef views-check-liberty views-check-sdc-func-SS \
  views-check-sdc-func-FF views-check-sdc-func-TT views-check-sdc-shift-SS views-check-sdc-shift-FF \
  views-check-sdc-shift-TT views-bad-inputs

# Final layout to read, and the folder of the views
# VIEWS_FROM names a finished build folder; the default builds the final stage first.
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR ?= $(VIEWS_FROM)/views
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_LAYOUT := $(VIEWS_FROM)/6_final.odb
VIEWS_SESSION := flow/views/session.tcl flow/views/kit.tcl flow/common.tcl flow/config.tcl
VIEW_MODES := func shift
VIEW_CORNERS := SS FF TT

VIEW_GDS := $(VIEWS_DIR)/$(DESIGN).gds
VIEW_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN).v
VIEW_PHYSICAL_NETLIST := $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEW_MODEL_SDC := $(VIEWS_DIR)/$(DESIGN)_model.sdc
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS := $(VIEW_GDS) $(VIEW_SPEF) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) $(VIEW_SDCS) \
  $(VIEW_MODEL_SDC) $(VIEW_LIBS)

views: $(VIEWS)
	@ls -l $(VIEWS)

# Copy the final stage's GDS and parasitics
# The final stage already merges the kit's drawn cells into its GDS. The kit has no drawn
# layout for its SRAM macros, so they stay empty cells there. The platform has one set of
# extraction rules, so there is one SPEF, which serves every timing corner.
$(VIEW_GDS): $(VIEWS_LAYOUT)
	@mkdir -p $(@D)
	@test -s $(VIEWS_FROM)/6_final.gds || { echo "views: no $(VIEWS_FROM)/6_final.gds"; exit 1; }
	cp $(VIEWS_FROM)/6_final.gds $@.tmp
	mv $@.tmp $@

$(VIEW_SPEF): $(VIEWS_LAYOUT)
	@mkdir -p $(@D)
	@test -s $(VIEWS_FROM)/6_final.spef || { echo "views: no $(VIEWS_FROM)/6_final.spef"; exit 1; }
	cp $(VIEWS_FROM)/6_final.spef $@.tmp
	mv $@.tmp $@

# Abstract and netlists
$(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_PHYSICAL_NETLIST) &: $(VIEWS_LAYOUT) flow/views/write_physical.tcl $(VIEWS_SESSION)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT=$(VIEWS_LAYOUT) LEF=$(VIEW_LEF) NETLIST=$(VIEW_NETLIST) PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST) \
	  THREADS=$(THREADS) $(call PNR_RUN,flow/views/write_physical.tcl,$(VIEWS_DIR)/logs/physical.log)

# Constraints of each mode
# Early port delays come from a session at FF, late ones from a session at SS.
# The sessions run in openroad on the netlist view, as sign-off's timer reads the layout.
VIEW_SDC_INPUTS := $(VIEW_NETLIST) $(VIEW_SPEF) $(SDC) flow/views/write_sdc.tcl $(VIEWS_SESSION)
# $(call view_sdc_run,mode,corner,extra variables,log)
view_sdc_run = NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_SPEF) MODE=$(1) CORNER=$(2) $(3) THREADS=$(THREADS) \
  openroad -no_splash -threads $(THREADS) -exit flow/views/write_sdc.tcl > $(4) 2>&1 || { tail -n 5 $(4); exit 1; }

$(VIEWS_DIR)/work/$(DESIGN)_func_FF.sdc: $(VIEW_SDC_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	$(call view_sdc_run,func,FF,SDC=$@,$(VIEWS_DIR)/logs/sdc_func_FF.log)

$(VIEWS_DIR)/$(DESIGN)_func.sdc: $(VIEWS_DIR)/work/$(DESIGN)_func_FF.sdc $(VIEW_SDC_INPUTS)
	$(call view_sdc_run,func,SS,EARLY=$< SDC=$@,$(VIEWS_DIR)/logs/sdc_func_SS.log)

# Shift mode takes its port delays from the functional file (flow/views/write_sdc.tcl says why).
$(VIEWS_DIR)/$(DESIGN)_shift.sdc: $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEW_SDC_INPUTS)
	$(call view_sdc_run,shift,SS,FUNC=$< SDC=$@,$(VIEWS_DIR)/logs/sdc_shift_SS.log)

# Constraints of the timing models
# A driving cell on the clock port would count into every arc of the models.
$(VIEW_MODEL_SDC): $(VIEWS_DIR)/$(DESIGN)_func.sdc
	{ echo "# Constraints of the timing models: $(<F) without its set_driving_cell lines"; \
	  grep -v '^set_driving_cell' $<; } > $@.tmp
	mv $@.tmp $@

# Timing model of each corner, one session a corner
$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_LAYOUT) $(VIEW_SPEF) $(VIEW_MODEL_SDC) flow/views/write_model.tcl $(VIEWS_SESSION)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT=$(VIEWS_LAYOUT) SPEF=$(VIEW_SPEF) SDC=$(VIEW_MODEL_SDC) CORNER=$* MODEL=$@ THREADS=$(THREADS) \
	  $(call PNR_RUN,flow/views/write_model.tcl,$(VIEWS_DIR)/logs/model_$*.log)

# Read back each view with the open tools
# A check passes only when its tool ends without an error and prints VIEWS PASS.
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/check
VIEWS_FACTS := $(VIEWS_CHECK_DIR)/facts.txt
VIEWS_CHECK_THREADS ?= $(THREADS)

# $(call views_run,command,log)
define views_run
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views-check: $(2)"
	@if $(1) > $(2) 2>&1; then status=0; else status=$$?; fi; \
	grep -h '^problem\|^VIEWS' $(2) | head -n 25 || true; \
	if [ $$status -ne 0 ] || ! grep -q '^VIEWS PASS' $(2); then echo "views-check: FAILED, see $(2)"; exit 1; fi
endef

# Facts of the layout, read from its DEF
$(VIEWS_FACTS): $(VIEWS_LAYOUT) flow/views/facts.tcl flow/views/check_common.tcl flow/views/kit.tcl flow/config.tcl
	@mkdir -p $(@D)
	LAYOUT=$(VIEWS_FROM)/6_final.def FACTS=$@.tmp THREADS=$(VIEWS_CHECK_THREADS) \
	  openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/facts.tcl > $(@D)/facts.log 2>&1
	mv $@.tmp $@

views-check-gds: $(VIEWS_FACTS)
	$(call views_run,$(VIEWS_PYTHON) flow/views/check_gds.py --design $(DESIGN) $(VIEW_GDS) $(VIEWS_FACTS),$(VIEWS_CHECK_DIR)/gds.log)

views-check-lef: $(VIEWS_FACTS)
	$(call views_run,VIEW=$(VIEW_LEF) FACTS=$(VIEWS_FACTS) openroad -no_splash -exit flow/views/check_lef.tcl,$(VIEWS_CHECK_DIR)/lef.log)

views-check-netlist-logical views-check-netlist-physical: views-check-netlist-%: $(VIEWS_FACTS)
	$(call views_run,VIEW=$(if $(filter logical,$*),$(VIEW_NETLIST),$(VIEW_PHYSICAL_NETLIST)) KIND=$* FACTS=$(VIEWS_FACTS) \
	  THREADS=$(VIEWS_CHECK_THREADS) openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/check_netlist.tcl,$(VIEWS_CHECK_DIR)/netlist_$*.log)

views-check-spef:
	$(call views_run,VIEW=$(VIEW_SPEF) NETLIST=$(VIEW_NETLIST) sta -no_splash -threads $(VIEWS_CHECK_THREADS) \
	  -exit flow/views/check_spef.tcl,$(VIEWS_CHECK_DIR)/spef.log)

views-check-liberty: $(VIEWS_FACTS)
	$(call views_run,FACTS=$(VIEWS_FACTS) MODEL_SS=$(VIEWS_DIR)/$(DESIGN)_SS.lib MODEL_FF=$(VIEWS_DIR)/$(DESIGN)_FF.lib \
	  MODEL_TT=$(VIEWS_DIR)/$(DESIGN)_TT.lib sta -no_splash -exit flow/views/check_liberty.tcl,$(VIEWS_CHECK_DIR)/liberty.log)

# Constraints
# Functional port slacks at SS and FF are compared with those of the flow's own constraints.
# The timer stops the clock at a clock gate whose test enable is held at 1, so in shift mode
# its own mean arrival leaves out the gated registers and is no reference: the shift port
# delays must instead equal the functional ones, as both modes share the tree (sign-off took
# the same reference registers in both modes of run r07).
VIEWS_SDC_CHECK := flow/views/check_sdc.tcl flow/views/check_common.tcl flow/views/kit.tcl flow/config.tcl $(SDC)
VIEWS_SDC_RUNS := func-SS func-FF func-TT shift-SS shift-FF shift-TT

$(VIEWS_CHECK_DIR)/sdc_func_%_source.txt: $(VIEWS_FACTS) $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEWS_SDC_CHECK)
	MODE=func CORNER=$* SOURCE=1 NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_SPEF) FACTS=$(VIEWS_FACTS) SLACKS=$@.tmp \
	  openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/check_sdc.tcl > $(@D)/sdc_func_$*_source.log 2>&1
	@test -s $@.tmp || { echo "views-check: no slacks from the flow's constraints, see $(@D)/sdc_func_$*_source.log"; exit 1; }
	mv $@.tmp $@

views-check-sdc-func-SS views-check-sdc-func-FF: views-check-sdc-func-%: $(VIEWS_CHECK_DIR)/sdc_func_%_source.txt
	$(call views_run,MODE=func CORNER=$* VIEW=$(VIEWS_DIR)/$(DESIGN)_func.sdc NETLIST=$(VIEW_NETLIST) SPEF=$(VIEW_SPEF) \
	  FACTS=$(VIEWS_FACTS) SLACKS=$< openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/check_sdc.tcl,$(VIEWS_CHECK_DIR)/sdc_func_$*.log)

views-check-sdc-func-TT: $(VIEWS_FACTS)
	$(call views_run,MODE=func CORNER=TT VIEW=$(VIEWS_DIR)/$(DESIGN)_func.sdc NETLIST=$(VIEW_NETLIST) FACTS=$(VIEWS_FACTS) \
	  openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/check_sdc.tcl,$(VIEWS_CHECK_DIR)/sdc_func_TT.log)

views-check-sdc-shift-SS views-check-sdc-shift-FF views-check-sdc-shift-TT: views-check-sdc-shift-%: $(VIEWS_FACTS)
	$(call views_run,MODE=shift CORNER=$* VIEW=$(VIEWS_DIR)/$(DESIGN)_shift.sdc NETLIST=$(VIEW_NETLIST) FACTS=$(VIEWS_FACTS) \
	  SAME_DELAYS=$(VIEWS_DIR)/$(DESIGN)_func.sdc openroad -no_splash -threads $(VIEWS_CHECK_THREADS) -exit flow/views/check_sdc.tcl,$(VIEWS_CHECK_DIR)/sdc_shift_$*.log)

# Every check runs, a failed one too
# Each runs in a make of the same top makefile as this one.
VIEWS_CHECKS := views-check-gds views-check-lef views-check-netlist-logical views-check-netlist-physical \
  views-check-spef views-check-liberty $(addprefix views-check-sdc-,$(VIEWS_SDC_RUNS))
views-check:
	@failed=""; for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	[ -z "$$failed" ] || { echo "views-check: failed:$$failed"; exit 1; }; \
	echo "views-check: every view of $(VIEWS_DIR) read back"

# Each check on a corrupted copy of its view, after views-check
views-bad-inputs:
	THREADS=$(VIEWS_CHECK_THREADS) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) PYTHON_EXE=$(VIEWS_PYTHON) DESIGN=$(DESIGN) \
	  sh tests/views/bad_inputs.sh $(VIEWS_DIR)
