.PHONY: lint

LINT_CELLS := $(sort $(wildcard tb/prims/*.sv))

# every rtl module must be instantiated by the design or a testbench
lint:
	@test -n "$(LINT_CELLS)" || { echo "lint: no primitive models in tb/prims"; exit 1; }
	verilator --lint-only -Wall -DCQE_FPGA -DCQE_PRIMITIVE_MODELS --top-module cqe_top \
	  lint/waivers.vlt $(LINT_CELLS) $(RTL_SOURCES)
	@python3 tools/check_modules_used.py cqe_top $(RTL_SOURCES) -- \
	  $(sort $(wildcard tb/*/*.sv tb/*/*.svh tb/unit/*/*.sv))
