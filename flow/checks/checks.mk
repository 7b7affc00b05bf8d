# Project checks on the final layout

.PHONY: checks hold-buffers slvt-share outline clock-report scan-test layout-test spare-report spare-test spare-picture eqcheck-synth eqcheck-final eqcheck-test overview
CHECKS := $(BUILD)/checks
FINAL_SPEF ?= $(BUILD)/6_final.spef
CHECK_READERS := flow/checks/read_layout.tcl flow/common.tcl flow/config.tcl

# Inventories of the final and floorplan layouts
$(CHECKS)/inventory.txt: $(BUILD)/6_final.odb flow/checks/inventory.tcl $(CHECK_READERS)
	@mkdir -p $(@D)
	LAYOUT=$< REPORT=$@ THREADS=$(THREADS) $(call PNR_RUN,flow/checks/inventory.tcl,$(CHECKS)/inventory.log)

$(CHECKS)/floorplan_inventory.txt: $(BUILD)/2_floorplan.odb flow/checks/inventory.tcl $(CHECK_READERS)
	@mkdir -p $(@D)
	LAYOUT=$< REPORT=$@ THREADS=$(THREADS) $(call PNR_RUN,flow/checks/inventory.tcl,$(CHECKS)/floorplan_inventory.log)

# Hold buffers under 7 % of cell area, SLVT at most 25 % of cells
hold-buffers: $(CHECKS)/inventory.txt
	$(PYTHON) flow/checks/hold_buffers.py $<

slvt-share: $(CHECKS)/inventory.txt
	$(PYTHON) flow/checks/slvt_share.py $<

# Outline: 63 % at the floorplan, 2.2:1
outline: $(CHECKS)/inventory.txt $(CHECKS)/floorplan_inventory.txt
	$(PYTHON) flow/checks/outline.py --starting $(CHECKS)/floorplan_inventory.txt
	$(PYTHON) flow/checks/outline.py $(CHECKS)/inventory.txt

# Clock report: one session a corner, on the final stage's parasitics
$(CHECKS)/clock_%.txt: $(BUILD)/6_final.odb $(FINAL_SPEF) flow/checks/clock_report.tcl $(CHECK_READERS) $(SDC)
	@mkdir -p $(@D)
	LAYOUT=$< CORNER=$* REPORT=$@ SPEF=$(FINAL_SPEF) THREADS=$(THREADS) $(call PNR_RUN,flow/checks/clock_report.tcl,$(CHECKS)/clock_$*.log)

clock-report: $(CHECKS)/clock_SS.txt $(CHECKS)/clock_FF.txt $(CHECKS)/clock_TT.txt
	$(PYTHON) flow/checks/clock_judge.py $^ --output $(CHECKS)/clock_report.rst

# Scan flush of every chain, then the flush on small bad inputs (unused spares left out, a
# tied clock and an unchained used spare fail), and the judges' own tests on bad inputs
scan-test: $(BUILD)/6_final.def
	THREADS=4 SCAN_BUILD=$(CHECKS)/scan bash tests/scan/run.sh $< $(BUILD)/reports/scan_chains.txt
	THREADS=4 SCAN_BAD_BUILD=$(CHECKS)/scan_bad sh tests/scan/bad_inputs.sh

layout-test: $(BUILD)/6_final.def
	THREADS=4 LAYOUT_TEST_BUILD=$(CHECKS)/layout_test bash tests/layout/run.sh $< $(FINAL_SPEF)

# Spare report: mix, ties, loads, halos, reach and channel pitch of the spare clusters
$(CHECKS)/spares.txt: $(BUILD)/6_final.odb flow/checks/spare_read.tcl flow/spares.tcl $(CHECK_READERS)
	@mkdir -p $(@D)
	LAYOUT=$< REPORT=$@ THREADS=$(THREADS) $(call PNR_RUN,flow/checks/spare_read.tcl,$(CHECKS)/spare_read.log)

spare-report: $(CHECKS)/spares.txt
	$(PYTHON) flow/checks/spare_check.py $< --output $(CHECKS)/spares.rst

# The spare report's own test on bad inputs
spare-test: $(BUILD)/6_final.odb
	THREADS=4 SPARE_TEST_BUILD=$(CHECKS)/spare_test sh tests/spares/bad_inputs.sh $<

# Picture of the final layout with the spare clusters highlighted
spare-picture: $(BUILD)/6_final.def flow/picture.tcl
	@mkdir -p $(CHECKS)
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(CHECKS)/spares.png VIEW=spares THREADS=$(THREADS) \
	  openroad -no_splash -exit flow/picture.tcl > $(CHECKS)/spare_picture.log 2>&1
	@test -s $(CHECKS)/spares.png || { echo "spare-picture: no picture, see $(CHECKS)/spare_picture.log"; exit 1; }

# Equivalence with the RTL
eqcheck-synth: $(BUILD)/1_synth.v
	EQ_HINTS=$(BUILD)/1_synth_hints EQ_WORK=$(CHECKS)/eq EQ_THREADS=3 sh tools/eqcheck/run.sh $< $(BUILD)/1_synth.f synth

$(CHECKS)/6_final.v: $(BUILD)/6_final.odb flow/checks/write_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT=$< NETLIST=$@ THREADS=$(THREADS) $(call PNR_RUN,flow/checks/write_netlist.tcl,$(CHECKS)/write_netlist.log)

# The job fails on a netlist with one gate changed (AND3 to OR3)
eqcheck-test: $(BUILD)/1_synth.v
	EQ_WORK=$(CHECKS)/eq_bad EQ_HINTS=$(BUILD)/1_synth_hints sh tools/eqcheck/bad_input.sh $< $(BUILD)/1_synth.f

eqcheck-final: $(CHECKS)/6_final.v
	EQ_HINTS=$(BUILD)/1_synth_hints EQ_WORK=$(CHECKS)/eq EQ_THREADS=3 sh tools/eqcheck/run.sh $< $(BUILD)/1_synth.f final

checks:
	@failed=""; for check in hold-buffers slvt-share outline clock-report scan-test layout-test; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	[ -z "$$failed" ] || { echo "checks: missed:$$failed"; exit 1; }

# Overview picture of the final layout for the README: macros, cell density, clk trunk
# ImageMagick's convert draws the SVG; the PNG is committed as doc/layout.png.
overview: $(BUILD)/6_final.def flow/overview.py
	$(PYTHON) flow/overview.py $< $(CHECKS)/overview.svg
	convert $(CHECKS)/overview.svg -resize 900x PNG8:doc/layout.png
