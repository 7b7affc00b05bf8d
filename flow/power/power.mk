# Power of bench runs on the final layout, outside sign-off
# POWER_FROM is the layout folder (6_final.v, .odb, .spef), such as a release's database.
# power-busy runs a scene that uses all eight viewports and their chunk pools; power-workload
# runs the workload with the same method and shows it beside sign-off's power run in
# POWER_SIGNOFF. Both add the limits' fixed figure per macro.

.PHONY: power-busy power-workload power-bad-inputs
POWER_FROM ?= $(BUILD)
POWER_BUILD ?= $(BUILD)/power
POWER_THREADS ?= 8
POWER_BUSY_TEST ?= dr02_dr03
POWER_SIGNOFF ?= build/signoff/$(DESIGN)

power-busy:
	THREADS=$(POWER_THREADS) PYTHON=$(PYTHON) bash flow/power/run.sh --busy $(POWER_BUSY_TEST) $(POWER_FROM) $(POWER_BUILD)

power-workload:
	THREADS=$(POWER_THREADS) PYTHON=$(PYTHON) bash flow/power/run.sh workload $(POWER_FROM) $(POWER_BUILD) $(POWER_SIGNOFF)

# Power by class on bad inputs, from sign-off's power run and the workload's own run
# (run power-workload first)
power-bad-inputs:
	POWER_BAD_BUILD=$(POWER_BUILD)/bad_inputs sh tests/power/bad_inputs.sh $(POWER_SIGNOFF) $(POWER_BUILD)/workload
