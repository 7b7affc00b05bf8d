# Metal-only ECO stage: a flow variant of its own
# flow/spare_eco.tcl reads the final database and a patch file (PATCH) and writes the
# variant's 6_final database, DEF, GDS, netlists and SPEF under build/$(DESIGN)_eco. Its inputs
# are the final stage's database and SPEF, the patch, the stage script and the steps it sources,
# so the stamp changes with the content of any of them, or with the patch's path.
#   make spare-eco PATCH=runs/NAME/FILE.patch
#   make spare-eco-clock-report      the clock report on the variant's database and SPEF
# Where the final stage's inputs are not in this build folder, keep make from building them:
#   make spare-eco PATCH=... -o build/afbin/6_final.odb
.PHONY: spare-eco spare-eco-clock-report
ECO_VARIANT := $(DESIGN)_eco
ECO_BUILD := build/$(ECO_VARIANT)
ECO_IN := $(BUILD)/6_final.odb
ECO_SPEF_IN := $(BUILD)/6_final.spef
spare_eco_inputs = $(ECO_IN) $(ECO_SPEF_IN) $(PATCH) flow/spare_eco.tcl $(FLOW_BASE) flow/corners.tcl \
  tools/layout.tcl flow/detailed_route.tcl flow/merge_gds.py flow/final_views.tcl

$(ECO_BUILD)/spare_eco.sum: $(spare_eco_inputs) FORCE
	@test -n "$(PATCH)" || { echo "spare-eco: give the patch file as PATCH=FILE"; exit 1; }
	@test -f "$(PATCH)" || { echo "spare-eco: no patch file $(PATCH)"; exit 1; }
	$(call stamp,$(spare_eco_inputs),$(PNR_VERSION) PATCH=$(PATCH) $(call PNR_RUN,flow/spare_eco.tcl,$(ECO_BUILD)/6_final.log))

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/spare_eco.sum
	@echo "spare-eco: $(ECO_IN) with $(PATCH) to $@"
	IN=$(ECO_IN) PATCH=$(PATCH) OUT=$@ DEF=$(ECO_BUILD)/6_final.def GDS=$(ECO_BUILD)/6_final.gds THREADS=$(THREADS) \
	  $(call PNR_RUN,flow/spare_eco.tcl,$(ECO_BUILD)/6_final.log)
	@test -s $@ || { echo "spare-eco: flow/spare_eco.tcl wrote no $@"; exit 1; }

spare-eco: $(ECO_BUILD)/6_final.odb

# Clock report of the variant: one session a corner on its own database and SPEF, then the judge
ECO_CHECKS := $(ECO_BUILD)/checks
$(ECO_BUILD)/6_final.spef:
	@echo "spare-eco: no $@; run make spare-eco PATCH=FILE first"; exit 1

$(ECO_CHECKS)/clock_%.txt: $(ECO_BUILD)/6_final.spef flow/checks/clock_report.tcl $(CHECK_READERS) $(SDC)
	@mkdir -p $(@D)
	LAYOUT=$(ECO_BUILD)/6_final.odb CORNER=$* REPORT=$@ SPEF=$(ECO_BUILD)/6_final.spef THREADS=$(THREADS) \
	  $(call PNR_RUN,flow/checks/clock_report.tcl,$(ECO_CHECKS)/clock_$*.log)

spare-eco-clock-report: $(ECO_CHECKS)/clock_SS.txt $(ECO_CHECKS)/clock_FF.txt $(ECO_CHECKS)/clock_TT.txt
	$(PYTHON) flow/checks/clock_judge.py $^ --output $(ECO_CHECKS)/clock_report.rst

# Bad-input test of the stage: a patch that names a base cell in a spare's place, and one that
# names a missing net, must be refused, and ECO_TEST_PATCH itself accepted, on the final
# database (check-only runs: nothing is routed). ECO_TEST_PATCH names nets of that database.
ECO_TEST_PATCH ?= runs/r16_eco_trial/neutral.patch
.PHONY: spare-eco-test
spare-eco-test: $(ECO_IN)
	THREADS=$(THREADS) ECO_TEST_BUILD=$(ECO_BUILD)/bad_patch bash tests/eco/bad_patch.sh $(ECO_IN) $(ECO_TEST_PATCH)

# Picture of the change: the used spares and the rerouted nets in a window round them
.PHONY: spare-eco-picture
spare-eco-picture: $(ECO_BUILD)/6_final.def
	@mkdir -p $(ECO_CHECKS)
	QT_QPA_PLATFORM=offscreen DEF=$< PNG=$(ECO_CHECKS)/eco.png REPORT=$(ECO_BUILD)/reports/spare_eco.rpt THREADS=$(THREADS) \
	  openroad -no_splash -exit flow/eco_picture.tcl > $(ECO_CHECKS)/eco_picture.log 2>&1
	@test -s $(ECO_CHECKS)/eco.png || { echo "spare-eco-picture: no picture, see $(ECO_CHECKS)/eco_picture.log"; exit 1; }
