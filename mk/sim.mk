BUILD ?= build
YOSYS_DATDIR ?= $(shell yosys-config --datdir 2>/dev/null)
include mk/sources.mk

SIM := $(BUILD)/sim
SIM_JOBS ?= 8
SIM_TIMEOUT ?= 300
SIM_SEED ?= 1

# set by the planted-fault runner, which needs only the first failure
SIM_FAIL_FAST ?=

TB_PACKAGES := $(sort $(wildcard tb/link/*_pkg.sv tb/bridge/*_pkg.sv)) tb/sdram/cqe_tb_sdram_pkg.sv tb/ref/cqe_tb_ref_pkg.sv
TB_MODELS := $(sort $(filter-out %_pkg.sv,$(wildcard tb/link/*.sv tb/bridge/*.sv))) tb/sdram/cqe_tb_sdram.sv
TB_PRIMS := $(sort $(wildcard tb/prims/*.sv))
TB_TOP := tb/top/tb_top.sv $(wildcard tb/top/scenarios_*.svh)

include tb/top/scenarios_consumer.mk tb/top/scenarios_host.mk tb/top/scenarios_secded.mk tb/top/scenarios_configure.mk \
  tb/top/scenarios_crossings.mk tb/top/scenarios_events.mk tb/top/scenarios_sdram.mk

# the make of every model also reads mk/verilated_large.mk, which compiles the largest files at -O0
VERILATED_LARGE := mk/verilated_large.mk
VERILATOR_SIM := verilator --binary --timing -DCQE_FPGA -DCQE_PRIMITIVE_MODELS -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps -Itb/top -MAKEFLAGS "-f $(abspath $(VERILATED_LARGE))"

# reading scenarios again with the SDRAM read data at each end of its timing budget
SIM_SCENARIOS_READ_ENDS := $(foreach read_end,early late,consumer_readback@$(read_end) consumer_ring_fill@$(read_end))

# short frames, each well under a minute of wall time
SIM_SCENARIOS := smoke runs_one_to_eight runs_broken ring_wrap dr01_four_queues dr05_first_completions \
  dr04_forty_queues dr04_burst_one_queue dr07_staging_burst stalls drifting_clocks \
  dr03_training_phases dr10_header_error link_error_replay reset_engine reset_memory \
  reset_link_left reset_link_right reset_bridge ring_full_open_run reset_memory_events \
  reset_memory_sweep $(SIM_SCENARIOS_CONSUMER) $(SIM_SCENARIOS_HOST) $(SIM_SCENARIOS_SECDED) \
  $(SIM_SCENARIOS_CONFIGURE) $(SIM_SCENARIOS_CROSSINGS) $(SIM_SCENARIOS_EVENTS) $(SIM_SCENARIOS_SDRAM) \
  $(SIM_SCENARIOS_READ_ENDS)


SIM_PARALLEL ?= 1

define run_scenarios
	@SIM_PARALLEL=$(SIM_PARALLEL) SIM_FAIL_FAST=$(SIM_FAIL_FAST) SIM_SEED=$(SIM_SEED) \
	  bash tools/run_scenarios.sh $(1) $(SIM)/selftest/Vtb_selftest $(3) "$(4)" $(2)
endef

.PHONY: sim sim-build sim-one sim-long sim-collision coverage sim-gate sim-four-state

$(SIM)/obj/Vtb_top: $(RTL_SOURCES) $(TB_PACKAGES) $(TB_MODELS) $(TB_PRIMS) $(TB_TOP) mk/sim.mk $(VERILATED_LARGE)
	@mkdir -p $(SIM)
	$(VERILATOR_SIM) -j $(SIM_JOBS) -Mdir $(SIM)/obj --top-module tb_top \
	  $(RTL_SOURCES) $(TB_PRIMS) $(TB_PACKAGES) $(TB_MODELS) tb/top/tb_top.sv > $(SIM)/build.log 2>&1 \
	  || { grep -m20 '%Error' $(SIM)/build.log; exit 1; }

$(SIM)/selftest/Vtb_selftest: rtl/pkg/cqe_pkg.sv tb/sdram/cqe_tb_sdram_pkg.sv tb/ref/cqe_tb_ref_pkg.sv \
  tb/sdram/cqe_tb_sdram.sv tb/top/tb_selftest.sv mk/sim.mk
	@mkdir -p $(SIM)
	$(VERILATOR_SIM) -j $(SIM_JOBS) -Mdir $(SIM)/selftest --top-module tb_selftest $(filter %.sv,$^) \
	  > $(SIM)/selftest.log 2>&1 || { grep -m20 '%Error' $(SIM)/selftest.log; exit 1; }

sim-build: $(SIM)/obj/Vtb_top $(SIM)/selftest/Vtb_selftest

sim: sim-build
	$(call run_scenarios,$(SIM),selftest $(SIM_SCENARIOS),$(SIM_TIMEOUT),)

SCENARIO ?= smoke
sim-one: sim-build
	$(call run_scenarios,$(SIM),$(SCENARIO),$(SIM_TIMEOUT),)

# rate runs, outside ci
SIM_LONG_SCENARIOS := dr04_burst_one_queue dr07_staging_burst stalls dr08_aligned_rings reclaim_after_burst \
  $(SIM_LONG_SCENARIOS_CONSUMER) $(SIM_LONG_SCENARIOS_HOST)
sim-long: sim-build
	$(call run_scenarios,$(SIM),$(SIM_LONG_SCENARIOS),3600,+scale=16 +timeout_us=200000)

# The CI scenarios once more with the memory models returning a double error wherever a read
# meets a write to its address (CQE_MEM_COLLISION_UNDEFINED), which the device leaves
# undefined. Every scenario checks that the SECDED counters stay at zero, and corrupted words
# of memories without SECDED fail the data checks. Outside ci.
SIM_COLLISION := $(BUILD)/sim_collision

$(SIM_COLLISION)/obj/Vtb_top: $(RTL_SOURCES) $(TB_PACKAGES) $(TB_MODELS) $(TB_PRIMS) $(TB_TOP) mk/sim.mk $(VERILATED_LARGE)
	@mkdir -p $(SIM_COLLISION)
	$(VERILATOR_SIM) -DCQE_MEM_COLLISION_UNDEFINED -j $(SIM_JOBS) -Mdir $(SIM_COLLISION)/obj --top-module tb_top \
	  $(RTL_SOURCES) $(TB_PRIMS) $(TB_PACKAGES) $(TB_MODELS) tb/top/tb_top.sv > $(SIM_COLLISION)/build.log 2>&1 \
	  || { grep -m20 '%Error' $(SIM_COLLISION)/build.log; exit 1; }

sim-collision: $(SIM_COLLISION)/obj/Vtb_top
	$(call run_scenarios,$(SIM_COLLISION),$(SIM_SCENARIOS),$(SIM_TIMEOUT),)

# line coverage of rtl/ over the ci scenarios
COVERAGE := $(BUILD)/coverage
COVERAGE_MIN ?= 90

$(COVERAGE)/obj/Vtb_top: $(RTL_SOURCES) $(TB_PACKAGES) $(TB_MODELS) $(TB_PRIMS) $(TB_TOP) mk/sim.mk $(VERILATED_LARGE)
	@mkdir -p $(COVERAGE)
	$(VERILATOR_SIM) --coverage-line -j $(SIM_JOBS) -Mdir $(COVERAGE)/obj --top-module tb_top \
	  $(RTL_SOURCES) $(TB_PRIMS) $(TB_PACKAGES) $(TB_MODELS) tb/top/tb_top.sv > $(COVERAGE)/build.log 2>&1 \
	  || { grep -m20 '%Error' $(COVERAGE)/build.log; exit 1; }

coverage: $(COVERAGE)/obj/Vtb_top
	@rm -f $(COVERAGE)/*.dat
	-$(call run_scenarios,$(COVERAGE),$(SIM_SCENARIOS),$(SIM_TIMEOUT),+verilator+coverage+file+$(COVERAGE)/@scenario@.dat)
	verilator_coverage --write-info $(COVERAGE)/coverage.info $(COVERAGE)/*.dat
	@awk -F'[:,]' -v minimum=$(COVERAGE_MIN) '/^SF:/ { keep = ($$2 ~ /(^|\/)rtl\//) } \
	  keep && /^DA:/ { found++; if ($$3 > 0) hit++ } \
	  END { if (found == 0) { print "no rtl/ lines in the coverage data"; exit 1 } \
	        printf "rtl/ line coverage %.1f%% (%d of %d lines)\n", 100 * hit / found, hit, found; \
	        if (100 * hit < minimum * found) { printf "below the %d%% bar\n", minimum; exit 1 } }' \
	  $(COVERAGE)/coverage.info > $(COVERAGE)/summary.txt; status=$$?; cat $(COVERAGE)/summary.txt; exit $$status

# smoke test on the synthesized netlist
# The primitive models of tb/prims come ahead of the Yosys cell libraries, so that they win
# where both define a cell. The ECP5 library has DP16KD only as a blackbox, so a model of it
# must be among the primitives, and the tristate cells left in the netlist come from the
# generic library. The C++ of the flattened netlist takes hours at -Os and three minutes
# without optimization.
SIM_GATE := $(BUILD)/sim-gate
GATE_CELLS := $(YOSYS_DATDIR)/ecp5/cells_sim.v

$(SIM_GATE)/cqe_top_netlist.v: $(BUILD)/flow/cqe_top.json
	@mkdir -p $(SIM_GATE)
	yosys -q -p "read_json $<; write_verilog -noattr $@"

$(SIM_GATE)/obj/Vtb_top: $(SIM_GATE)/cqe_top_netlist.v $(TB_PACKAGES) $(TB_MODELS) $(TB_PRIMS) $(TB_TOP) mk/sim.mk $(VERILATED_LARGE)
	@test -f $(GATE_CELLS) || { echo "sim-gate: no cells_sim.v under the Yosys data directory"; exit 1; }
	@grep -qs "^module DP16KD" $(TB_PRIMS) || { echo "sim-gate: no DP16KD model in tb/prims"; exit 1; }
	$(VERILATOR_SIM) -j $(SIM_JOBS) -Mdir $(SIM_GATE)/obj --top-module tb_top -Wno-MODDUP -Wno-MULTIDRIVEN \
	  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  -DGATE_NETLIST -I$(YOSYS_DATDIR)/ecp5 rtl/pkg/cqe_secded_pkg.sv rtl/pkg/cqe_pkg.sv $(TB_PRIMS) $(SIM_GATE)/cqe_top_netlist.v \
	  $(TB_PACKAGES) $(TB_MODELS) tb/top/tb_top.sv -v $(GATE_CELLS) -v $(YOSYS_DATDIR)/simcells.v \
	  > $(SIM_GATE)/build.log 2>&1 \
	  || { grep -m20 '%Error' $(SIM_GATE)/build.log; exit 1; }

sim-gate: $(SIM_GATE)/obj/Vtb_top
	$(call run_scenarios,$(SIM_GATE),smoke,1800,)

# four-state run in Icarus: no unknown control output once reset is over
FOUR_STATE := $(BUILD)/four_state

sim-four-state: $(FOUR_STATE)/tb.vvp
	vvp -n $(FOUR_STATE)/tb.vvp | tee $(FOUR_STATE)/run.log
	grep -q "^1 passed, 0 failed" $(FOUR_STATE)/run.log

$(FOUR_STATE)/tb.vvp: $(RTL_SOURCES) $(TB_PRIMS) tb/four_state/tb_four_state.sv mk/sim.mk
	@mkdir -p $(FOUR_STATE)
	iverilog -g2012 -DCQE_FPGA -DCQE_PRIMITIVE_MODELS -o $@ -s tb_four_state $(RTL_SOURCES) $(TB_PRIMS) \
	  tb/four_state/tb_four_state.sv > $(FOUR_STATE)/build.log 2>&1 \
	  || { grep -m20 -i error $(FOUR_STATE)/build.log; exit 1; }
