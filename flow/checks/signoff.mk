# Sign-off of the layout, floorplan check, reset runs and the whole sign-off

.PHONY: signoff-layout floorplan-check floorplan-test reset-x signoff
SIGNOFF_JOBS ?= 4
# The whole run writes its figures to runs/signoff.csv (--record), for the record check of
# later runs; commit the file with the run. CI can't record: SIGNOFF_ARGS= leaves it out.
SIGNOFF_ARGS ?= --record

# Layout checks of sign-off in CI
# Router DRC, opens, supplies, macros and placement, and the constraints and slack on extracted
# wires. SIGNOFF OPEN (exit 0) means that every failure is listed in signoff/pending.
# The constraint checks (sdc, constrained, exceptions) run in signoff-early on the final DEF,
# which takes a third of the time that they take here on extracted wires. The goals bound
# figures of the bench (first append, pairs per lane), of the placement check (die area) and
# of the power check (power on the workload run), so they run here, with the bench (about
# 2 minutes) and the power check (about 10 minutes).
SIGNOFF_LAYOUT_CHECKS := placement,macros,grid,routing,slack,bench,power,goals
SIGNOFF_LAYOUT_JOBS ?= 8
signoff-layout: $(BUILD)/6_final.odb
	signoff run signoff/$(DESIGN).toml --only $(SIGNOFF_LAYOUT_CHECKS) -j $(SIGNOFF_LAYOUT_JOBS) --out build/signoff/layout

# Floorplan and scan targets of the final layout
$(CHECKS)/floorplan.txt: $(BUILD)/6_final.odb flow/checks/floorplan_read.tcl $(CHECK_READERS)
	@mkdir -p $(@D)
	LAYOUT=$< REPORT=$@ THREADS=$(THREADS) $(call PNR_RUN,flow/checks/floorplan_read.tcl,$(CHECKS)/floorplan_read.log)

floorplan-check: $(CHECKS)/floorplan.txt $(CHECKS)/floorplan_inventory.txt
	$(PYTHON) flow/checks/floorplan_check.py $< --floorplan-inventory $(CHECKS)/floorplan_inventory.txt \
	  --chains $(BUILD)/reports/scan_chains.txt

floorplan-test: $(BUILD)/6_final.odb
	THREADS=4 FLOORPLAN_TEST_BUILD=$(CHECKS)/floorplan_test sh tests/layout/floorplan_bad.sh $(BUILD)

# Four-state reset runs on the RTL and the final netlist
# The final stage writes the netlist without taps and fill, which have no simulation model.
reset-x: $(BUILD)/6_final.odb
	SIMULATE='$(call SIM_RUN,$$list,afbin_reset_tb,$$options)' RESET_BUILD=$(CHECKS)/reset \
	  sh tests/reset/run.sh $(BUILD)/6_final.v

# Whole sign-off
# After the layout every step runs, a failed one too. Only SIGNOFF PASS with every project
# check passing is signed off; a failed check that signoff/pending lists under its own name
# is marked so. The checks run first, so that their reports stand when sign-off plants faults.
SIGNOFF_CHECKS := clock-report hold-buffers slvt-share outline scan-test floorplan-check spare-report reset-x
signoff:
	@passed=0; failed=0; failures=""; \
	listed=" $$(sed -n 's/^\([a-z-]*\) .*/\1/p' signoff/pending | tr '\n' ' ')"; \
	echo "signoff: final"; \
	$(MAKE) --no-print-directory final || { echo "signoff: final FAILED, nothing to judge"; exit 1; }; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); continue; fi; \
	  failed=$$((failed + 1)); echo "signoff: $$step FAILED"; \
	  case "$$listed" in *" $$step "*) failures="$$failures $$step(pending)";; *) failures="$$failures $$step";; esac; \
	done; \
	echo "signoff: signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS)"; \
	mkdir -p build/signoff; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) 2>&1 \
	  | tee build/signoff/$(DESIGN).log || true; \
	verdict=$$(grep -o 'SIGNOFF [A-Z]*' build/signoff/$(DESIGN).log | tail -n 1); \
	if [ "$$verdict" = "SIGNOFF PASS" ]; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); failures="$$failures signoff-run($${verdict:-no verdict})"; fi; \
	echo "signoff: $$passed passed, $$failed failed:$${failures:- none}"; \
	[ $$failed -eq 0 ]
