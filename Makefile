BUILD ?= build
YOSYS_DATDIR := $(shell yosys-config --datdir 2>/dev/null)

include mk/sources.mk

.PHONY: test full

include mk/lint.mk
-include mk/sim.mk
-include mk/breaks.mk
-include mk/flow.mk
-include mk/model.mk
-include mk/faults.mk
-include mk/unit.mk
-include mk/ooc.mk
-include mk/equiv.mk

# ci: lint, short frames, whole-design synthesis and pack, planted faults, script checks, pin plan
# The parts run side by side, and the scenarios of make sim run six at a time.
test:
	$(MAKE) --no-print-directory -j4 SIM_PARALLEL=6 lint sim synth pack faults timing-summary-check \
	  pin-plan-check secded-equiv io-timing-check reset-polarity-check

# release: four seeds, bitstream, coverage, netlist smoke test, four-state run, rate runs, collision run,
# broken checks, reset rewrite proof
full: pnr-seeds bit io-check io-timing coverage sim-gate sim-four-state sim-long sim-collision unit model hold-check sim-check-breaks ooc \
  reset-equiv
