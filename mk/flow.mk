SHELL := /bin/bash
BUILD ?= build
FLOW := $(BUILD)/flow
YOSYS_DATDIR ?= $(shell yosys-config --datdir 2>/dev/null)

include mk/sources.mk
FLOW_SOURCES ?= $(RTL_SOURCES)

LPF := fpga/cqe_top.lpf
IO_CELLS := fpga/ecp5_io_cells.v
SEED ?= 1
EXTRA_SEEDS := 2 3 4
DEVICE := --85k --package CABGA554 --speed 7

.PHONY: synth pack pnr bit pnr-seeds hold-check timing-summary-check io-check pin-plan pin-plan-check \
  io-timing io-timing-check reset-polarity-check

# synthesis
# The units keep their hierarchy through synth_ecp5 so that stat reports each one, and the
# netlist is flattened only before it is written. The slices are flattened into the engine
# core, because abc9 crashed (Abc_LitIsCompl assertion) on the slice modules when each was kept
# as a unit of its own; the core's count therefore includes the four slices. The SDRAM chip
# blocks and the link sides are kept as well: flattened, Yosys merged flops that compute the same
# value in both copies (CKE, the request and beat FIFO reset synchronizer stages, the side's
# read flag) into one flop whose loads lie at both edges of the device.
# After synthesis fpga/reset_polarity.py moves the reset inverters into the flops' own LSR
# multiplexers (see its header and the clock and reset plan, section Resets).
UNITS := cqe_link cqe_link_side cqe_memory cqe_memory_chip cqe_core cqe_dispatch cqe_event_unit cqe_regs \
  cqe_bridge cqe_reg_crossing cqe_trace cqe_consumer

synth: $(FLOW)/cqe_top.json

$(FLOW)/cqe_top.json: $(FLOW_SOURCES) $(IO_CELLS) mk/flow.mk fpga/reset_polarity.py
	@mkdir -p $(FLOW)
	yosys -q -l $(FLOW)/synth.log -p "\
	  read_slang -D CQE_FPGA --keep-hierarchy --top cqe_top $(YOSYS_DATDIR)/ecp5/cells_bb.v $(IO_CELLS) \
	    $(FLOW_SOURCES); \
	  hierarchy -top cqe_top; \
	  setattr -mod -set keep_hierarchy 1 $(foreach unit,$(UNITS),$(unit)\$$*); \
	  synth_ecp5 -nowidelut -top cqe_top; \
	  tee -o $(FLOW)/utilization.txt stat -top cqe_top; \
	  setattr -mod -unset keep_hierarchy *; \
	  flatten; \
	  opt_clean; \
	  tee -o $(FLOW)/utilization_flat.txt stat; \
	  write_json $@.tmp"
	@! grep -m3 -E "ABC: execution of command .* failed|Assertion .* failed" $(FLOW)/synth.log \
	  || { echo "synth: ABC failed on a module, its netlist is not trusted"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $(FLOW)/cqe_top_synth.json
	python3 fpga/reset_polarity.py $(FLOW)/cqe_top_synth.json $@.rewired --summary $(FLOW)/reset_polarity.txt
	mv $@.rewired $@

# pin plan against the netlist ports and the device database, and the committed plan document
# against a fresh one
PIN_PLAN := doc/pin_plan.rst

$(FLOW)/pins.txt: $(FLOW)/cqe_top.json $(LPF) fpga/check_pins.py fpga/pin_plan.py $(PIN_PLAN)
	python3 fpga/check_pins.py $(LPF) $< > $@.tmp
	python3 fpga/pin_plan.py $(LPF) $< --compare $(PIN_PLAN) >> $@.tmp
	mv $@.tmp $@

pin-plan: $(FLOW)/cqe_top.json $(LPF) fpga/check_pins.py fpga/pin_plan.py
	python3 fpga/pin_plan.py $(LPF) $< --output $(PIN_PLAN)

# disturbed copies of the constraints and of the plan document, each must fail with its own message
PIN_CASES := tests/cases/pins/cases.tsv
PIN_CASE_DIR := $(FLOW)/pin_cases

pin-plan-check: $(FLOW)/cqe_top.json $(LPF) $(PIN_PLAN) $(PIN_CASES) fpga/check_pins.py fpga/pin_plan.py
	python3 fpga/pin_plan.py $(LPF) $< --compare $(PIN_PLAN)
	@mkdir -p $(PIN_CASE_DIR)
	@cases=0; while IFS=$$'\t' read -r name target edit expected; do \
	  case "$$name" in ""|"#"*) continue;; esac; \
	  cp $(LPF) $(PIN_CASE_DIR)/$$name.lpf; \
	  cp $(PIN_PLAN) $(PIN_CASE_DIR)/$$name.rst; \
	  sed -E -i "$$edit" $(PIN_CASE_DIR)/$$name.$$target || exit 1; \
	  if cmp -s $(PIN_CASE_DIR)/$$name.lpf $(LPF) && cmp -s $(PIN_CASE_DIR)/$$name.rst $(PIN_PLAN); then \
	    echo "pin-plan-check: case $$name changes nothing"; exit 1; \
	  fi; \
	  if python3 fpga/pin_plan.py $(PIN_CASE_DIR)/$$name.lpf $< --compare $(PIN_CASE_DIR)/$$name.rst \
	    > $(PIN_CASE_DIR)/$$name.log 2>&1; then \
	    echo "pin-plan-check: case $$name passed, it must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(PIN_CASE_DIR)/$$name.log \
	    || { echo "pin-plan-check: case $$name failed without '$$expected'"; cat $(PIN_CASE_DIR)/$$name.log; exit 1; }; \
	  echo "pin-plan-check: case $$name fails: $$expected"; \
	  cases=$$((cases + 1)); \
	done < $(PIN_CASES); \
	test $$cases -gt 0 || { echo "pin-plan-check: no cases in $(PIN_CASES)"; exit 1; }

# packing only, for ci
pack: $(FLOW)/pack.log

$(FLOW)/pack.log: $(FLOW)/cqe_top.json $(LPF) $(FLOW)/pins.txt
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $@.tmp
	mv $@.tmp $@

# place and route, one seed per run
# clk_sdram only drives output registers and the edge clocks only drive input registers,
# so nextpnr reports no Fmax for them.
REQUIRED_CLOCKS := $(foreach clock,clk_engine clk_mem clk_bridge link.side_clk[0] link.side_clk[1],--require '$(clock)')

# clk_capture runs CAPTURE_PHASE_EIGHTHS eighths of the 2 ns VCO period after clk_mem, read from
# the top level, and its transfer to clk_mem gets the related-clock bounds of the timing summary
CAPTURE_OFFSET := $(shell awk '/parameter int CAPTURE_PHASE_EIGHTHS = [0-9]+,/ { sub(",", "", $$5); print $$5 / 4 }' \
  rtl/top/cqe_top.sv)
RELATED_CLOCKS := --related 'clk_capture:clk_mem:$(CAPTURE_OFFSET)'

# floorplan regions from a pre-place script, none with FLOORPLAN=
FLOORPLAN ?= fpga/floorplan.py
# nextpnr exits with an error when a clock misses. The rule records that and goes on, so
# that pnr-seeds can show all four seeds, and the status file carries the verdict.
$(FLOW)/timing_seed%.txt: $(FLOW)/cqe_top.json $(LPF) $(FLOORPLAN)
	rm -f $(FLOW)/report_seed$*.json $(FLOW)/routed_seed$*.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --placer static --seed $* \
	  $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	  --report $(FLOW)/report_seed$*.json --detailed-timing-report \
	  --write $(FLOW)/routed_seed$*.json --textcfg $(FLOW)/cqe_top_seed$*.config \
	  2>&1 | tee $(FLOW)/pnr_seed$*.log; \
	  pnr_status=$${PIPESTATUS[0]}; \
	  python3 fpga/timing_summary.py $(REQUIRED_CLOCKS) $(RELATED_CLOCKS) --log $(FLOW)/pnr_seed$*.log \
	    $(FLOW)/report_seed$*.json \
	  > $@.tmp 2>&1; timing_status=$$?; \
	  echo "nextpnr exit status $$pnr_status" >> $@.tmp; \
	  echo $$((pnr_status | timing_status)) > $(FLOW)/timing_seed$*.status
	test ! -f $(FLOW)/routed_seed$*.json || \
	  python3 fpga/placement_png.py $(FLOW)/routed_seed$*.json $(FLOW)/placement_seed$*.png
	mv $@.tmp $@

pnr: $(FLOW)/timing_seed$(SEED).txt
	@cat $<
	@test "$$(cat $(FLOW)/timing_seed$(SEED).status)" = 0

# bitstream from the committed seed
bit: $(FLOW)/cqe_top.bit

$(FLOW)/cqe_top.bit: $(FLOW)/timing_seed$(SEED).txt
	@test "$$(cat $(FLOW)/timing_seed$(SEED).status)" = 0
	ecppack --compress --input $(FLOW)/cqe_top_seed$(SEED).config --bit $@

# committed seed and three others side by side under make -j, the committed one and at
# least one other must meet every clock
pnr-seeds: $(foreach seed,$(SEED) $(EXTRA_SEEDS),$(FLOW)/timing_seed$(seed).txt)
	@for seed in $(SEED) $(EXTRA_SEEDS); do \
	  echo "seed $$seed"; cat $(FLOW)/timing_seed$$seed.txt; echo; \
	done
	@test "$$(cat $(FLOW)/timing_seed$(SEED).status)" = 0
	@passed=0; for seed in $(EXTRA_SEEDS); do \
	  test "$$(cat $(FLOW)/timing_seed$$seed.status)" = 0 && passed=$$((passed + 1)); \
	done; echo "pnr-seeds: $$passed of $(words $(EXTRA_SEEDS)) other seeds meet timing"; \
	test $$passed -ge 1

# nextpnr's hold check on two cases built to fail it, one with the launch clock and one with the
# capture clock delayed through ten LUTs; the first must be flagged, the outcome of the second is
# printed (nextpnr 0.11.1 does not flag it, which is why timing_summary refuses related clocks)
HOLD_CASE := $(BUILD)/hold_case
HOLD_CASE_DEVICE := --85k --package CABGA554 --speed 7 --lpf tests/cases/hold/hold_case.lpf

hold-check: tests/cases/hold/hold_launch_late.v tests/cases/hold/hold_capture_late.v tests/cases/hold/hold_case.lpf
	@mkdir -p $(HOLD_CASE)
	@for name in hold_launch_late hold_capture_late; do \
	  yosys -q -p "read_verilog tests/cases/hold/$$name.v; synth_ecp5 -top hold_case -json $(HOLD_CASE)/$$name.json" \
	    || exit 1; \
	  nextpnr-ecp5 $(HOLD_CASE_DEVICE) --json $(HOLD_CASE)/$$name.json --log $(HOLD_CASE)/$$name.log \
	    > /dev/null 2>&1; \
	  echo "$$name: nextpnr exit status $$?, $$(grep -c 'Hold/min time violation for' $(HOLD_CASE)/$$name.log) hold violation(s)"; \
	done
	@grep -q "Hold/min time violation for path" $(HOLD_CASE)/hold_launch_late.log \
	  || { echo "hold-check: nextpnr did not flag the launch-late case"; exit 1; }

# the timing summary against its own cases, each bad one must fail, the related-clock ones
# with their own message
TIMING_CASES := tests/cases/timing
TIMING_CASE_BUILD := $(BUILD)/timing_cases

timing-summary-check:
	python3 fpga/timing_summary.py $(TIMING_CASES)/report_good.json --log $(TIMING_CASES)/log_good.txt > /dev/null
	python3 fpga/timing_summary.py $(TIMING_CASES)/report_related.json --log $(TIMING_CASES)/log_good.txt \
	  --related clk_capture:clk_mem:2.5 > /dev/null
	@for bad in "report_crossing_above.json log_good.txt" "report_good.json log_hold.txt" \
	  "report_good.json log_truncated.txt" "report_no_net_timings.json log_good.txt"; do \
	  set -- $$bad; \
	  if python3 fpga/timing_summary.py $(TIMING_CASES)/$$1 --log $(TIMING_CASES)/$$2 > /dev/null 2>&1; then \
	    echo "timing-summary-check: $$1 with $$2 passed, it must fail"; exit 1; \
	  fi; \
	done
	@mkdir -p $(TIMING_CASE_BUILD)
	@cases=0; while IFS=$$'\t' read -r name edit pair expected; do \
	  case "$$name" in ""|"#"*) continue;; esac; \
	  jq "$$edit" $(TIMING_CASES)/report_related.json > $(TIMING_CASE_BUILD)/$$name.json || exit 1; \
	  related=; [ "$$pair" = - ] || related="--related $$pair"; \
	  if python3 fpga/timing_summary.py $(TIMING_CASE_BUILD)/$$name.json --log $(TIMING_CASES)/log_good.txt \
	    $$related > $(TIMING_CASE_BUILD)/$$name.log 2>&1; then \
	    echo "timing-summary-check: case $$name passed, it must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(TIMING_CASE_BUILD)/$$name.log \
	    || { echo "timing-summary-check: case $$name failed without '$$expected'"; cat $(TIMING_CASE_BUILD)/$$name.log; exit 1; }; \
	  cases=$$((cases + 1)); \
	done < $(TIMING_CASES)/related_cases.tsv; \
	test $$cases -gt 0 || { echo "timing-summary-check: no related-clock cases"; exit 1; }; \
	echo "timing-summary-check: 2 good cases pass, 4 bad cases and $$cases related-clock cases fail"

# every SDRAM pin registered in its I/O cell on the committed seed's routed design
io-check: $(FLOW)/timing_seed$(SEED).txt
	python3 fpga/check_io_registers.py $(FLOW)/routed_seed$(SEED).json

# FPGA-side delays of every interface pin on the committed seed, per pin group
# The SDF is written from the routed netlist, which nextpnr loads without changing it, for the
# PLL reference and feedback routes that its report leaves out.
io-timing: $(FLOW)/timing_seed$(SEED).txt fpga/io_timing.py
	nextpnr-ecp5 $(DEVICE) --json $(FLOW)/routed_seed$(SEED).json --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $(FLOW)/routed_seed$(SEED).sdf --log $(FLOW)/sdf_seed$(SEED).log > /dev/null 2>&1
	python3 fpga/io_timing.py $(FLOW)/report_seed$(SEED).json $(FLOW)/routed_seed$(SEED).json --pins \
	  --sdf $(FLOW)/routed_seed$(SEED).sdf > $(FLOW)/io_timing_seed$(SEED).txt.tmp
	mv $(FLOW)/io_timing_seed$(SEED).txt.tmp $(FLOW)/io_timing_seed$(SEED).txt
	@cat $(FLOW)/io_timing_seed$(SEED).txt

# small case with the design's I/O cells on its own pins, placed and routed in seconds
IO_CASE := tests/cases/io_timing
IO_CASE_BUILD := $(BUILD)/io_case

$(IO_CASE_BUILD)/report.json: $(IO_CASE)/io_case.sv $(IO_CASE)/io_case.lpf $(IO_CELLS) $(FLOORPLAN)
	@mkdir -p $(IO_CASE_BUILD)
	yosys -q -l $(IO_CASE_BUILD)/synth.log -p "\
	  read_slang --top io_case $(YOSYS_DATDIR)/ecp5/cells_bb.v $(IO_CELLS) $(IO_CASE)/io_case.sv; \
	  synth_ecp5 -top io_case; \
	  write_json $(IO_CASE_BUILD)/io_case.json"
	nextpnr-ecp5 $(DEVICE) --json $(IO_CASE_BUILD)/io_case.json --lpf $(IO_CASE)/io_case.lpf --seed 1 \
	  --placer static --pre-place $(FLOORPLAN) \
	  --report $@.tmp --detailed-timing-report --write $(IO_CASE_BUILD)/routed.json \
	  --sdf $(IO_CASE_BUILD)/io_case.sdf --log $(IO_CASE_BUILD)/pnr.log > /dev/null 2>&1
	mv $@.tmp $@

# the case passes and each disturbed copy of its report or routed netlist fails with its own
# message; the run also shows the clock network that nextpnr models
IO_CASES := $(IO_CASE)/cases.tsv

io-timing-check: $(IO_CASE_BUILD)/report.json fpga/io_timing.py $(IO_CASES)
	cp $(IO_CASE_BUILD)/report.json $(IO_CASE_BUILD)/report_good.json
	cp $(IO_CASE_BUILD)/routed.json $(IO_CASE_BUILD)/routed_good.json
	python3 fpga/io_timing.py $(IO_CASE_BUILD)/report.json $(IO_CASE_BUILD)/routed.json \
	  --sdf $(IO_CASE_BUILD)/io_case.sdf > $(IO_CASE_BUILD)/good.log
	@grep "as nextpnr models it" $(IO_CASE_BUILD)/good.log
	@grep "clk_bridge .* at its registers" $(IO_CASE_BUILD)/good.log
	grep -v "pll_bridge/CLKFB" $(IO_CASE_BUILD)/io_case.sdf > $(IO_CASE_BUILD)/no_feedback.sdf
	@if python3 fpga/io_timing.py $(IO_CASE_BUILD)/report.json $(IO_CASE_BUILD)/routed.json \
	  --sdf $(IO_CASE_BUILD)/no_feedback.sdf > $(IO_CASE_BUILD)/no_feedback.log 2>&1; then \
	  echo "io-timing-check: case no_feedback passed, it must fail"; exit 1; \
	fi; grep -qF "PLL pll_bridge has no feedback route in the SDF" $(IO_CASE_BUILD)/no_feedback.log \
	  || { echo "io-timing-check: case no_feedback failed without its message"; cat $(IO_CASE_BUILD)/no_feedback.log; exit 1; }
	@echo "io-timing-check: case no_feedback fails: PLL pll_bridge has no feedback route in the SDF"
	@cases=0; while IFS=$$'\t' read -r name file edit expected; do \
	  case "$$name" in ""|"#"*) continue;; esac; \
	  cp $(IO_CASE_BUILD)/report_good.json $(IO_CASE_BUILD)/$$name.report.json; \
	  cp $(IO_CASE_BUILD)/routed_good.json $(IO_CASE_BUILD)/$$name.routed.json; \
	  jq "$$edit" $(IO_CASE_BUILD)/$${file}_good.json > $(IO_CASE_BUILD)/$$name.$$file.json || exit 1; \
	  if cmp -s $(IO_CASE_BUILD)/$$name.$$file.json $(IO_CASE_BUILD)/$${file}_good.json \
	    || jq -e --slurp '.[0] == .[1]' $(IO_CASE_BUILD)/$$name.$$file.json $(IO_CASE_BUILD)/$${file}_good.json \
	    > /dev/null; then \
	    echo "io-timing-check: case $$name changes nothing"; exit 1; \
	  fi; \
	  if python3 fpga/io_timing.py $(IO_CASE_BUILD)/$$name.report.json $(IO_CASE_BUILD)/$$name.routed.json \
	    > $(IO_CASE_BUILD)/$$name.log 2>&1; then \
	    echo "io-timing-check: case $$name passed, it must fail"; exit 1; \
	  fi; \
	  grep -qF -- "$$expected" $(IO_CASE_BUILD)/$$name.log \
	    || { echo "io-timing-check: case $$name failed without '$$expected'"; cat $(IO_CASE_BUILD)/$$name.log; exit 1; }; \
	  echo "io-timing-check: case $$name fails: $$expected"; \
	  cases=$$((cases + 1)); \
	done < $(IO_CASES); \
	test $$cases -gt 0 || { echo "io-timing-check: no cases in $(IO_CASES)"; exit 1; }

# the reset inverter rewrite on a small case: the netlists before and after it are simulated
# side by side in Verilator and must agree, and the rewrite is proved equal as in make reset-equiv.
# A rewrite that leaves the reset multiplexer unflipped must be caught by both, and a copy moved one
# stage on by the copy check and by the proof.
RESET_CASE := tests/cases/reset_polarity
RESET_CASE_BUILD := $(BUILD)/reset_polarity

reset-polarity-check: $(RESET_CASE)/case.v $(RESET_CASE)/tb.v fpga/reset_polarity.py fpga/reset_equiv.py mk/equiv.mk
	@mkdir -p $(RESET_CASE_BUILD)
	yosys -q -l $(RESET_CASE_BUILD)/synth.log -p "read_verilog $(RESET_CASE)/case.v; hierarchy -top rp_case; \
	  setattr -mod -set keep_hierarchy 1 rp_leaf; synth_ecp5 -nowidelut -top rp_case; \
	  setattr -mod -unset keep_hierarchy *; flatten; opt_clean; write_json $(RESET_CASE_BUILD)/before.json"
	python3 fpga/reset_polarity.py $(RESET_CASE_BUILD)/before.json $(RESET_CASE_BUILD)/after.json \
	  > $(RESET_CASE_BUILD)/after.txt
	python3 fpga/reset_polarity.py --no-flip $(RESET_CASE_BUILD)/before.json $(RESET_CASE_BUILD)/wrong.json \
	  > $(RESET_CASE_BUILD)/wrong.txt
	@grep -q "^flops rewired: [1-9]" $(RESET_CASE_BUILD)/after.txt \
	  || { echo "reset-polarity-check: the case has no flop to rewire"; cat $(RESET_CASE_BUILD)/after.txt; exit 1; }
	@for variant in after wrong; do \
	  yosys -q -p "read_json $(RESET_CASE_BUILD)/before.json; write_verilog -noattr $(RESET_CASE_BUILD)/before.v" || exit 1; \
	  yosys -q -p "read_json $(RESET_CASE_BUILD)/$$variant.json; rename rp_case rp_case_rewired; \
	    write_verilog -noattr $(RESET_CASE_BUILD)/$$variant.v" || exit 1; \
	  verilator --binary --timing -Wno-fatal -Wno-MODDUP -Wno-MULTIDRIVEN -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module tb -Mdir $(RESET_CASE_BUILD)/obj_$$variant -I$(YOSYS_DATDIR)/ecp5 \
	    $(RESET_CASE)/tb.v $(RESET_CASE_BUILD)/before.v $(RESET_CASE_BUILD)/$$variant.v -v $(YOSYS_DATDIR)/ecp5/cells_sim.v \
	    > $(RESET_CASE_BUILD)/$$variant.build.log 2>&1 \
	    || { grep -m10 '%Error' $(RESET_CASE_BUILD)/$$variant.build.log; exit 1; }; \
	  $(RESET_CASE_BUILD)/obj_$$variant/Vtb > $(RESET_CASE_BUILD)/$$variant.sim.log 2>&1; \
	done
	@grep -q "reset-polarity-check: PASS" $(RESET_CASE_BUILD)/after.sim.log \
	  || { echo "reset-polarity-check: the rewritten case differs"; cat $(RESET_CASE_BUILD)/after.sim.log; exit 1; }
	@grep -q "reset-polarity-check: FAIL" $(RESET_CASE_BUILD)/wrong.sim.log \
	  || { echo "reset-polarity-check: the unflipped rewrite was not caught"; cat $(RESET_CASE_BUILD)/wrong.sim.log; exit 1; }
	jq -e '.modules.rp_case.cells as $$cells | ([$$cells | keys[] | select(contains("$$reset_copy"))] | first) as $$copy | if $$copy == null then error("no source flop copy in the case") else .modules.rp_case.cells[$$copy].connections.DI = $$cells[$$copy | split("$$reset_copy")[0]].connections.Q end' \
	  $(RESET_CASE_BUILD)/after.json > $(RESET_CASE_BUILD)/late_copy.json
	python3 fpga/reset_polarity.py --check-copies $(RESET_CASE_BUILD)/after.json
	@if python3 fpga/reset_polarity.py --check-copies $(RESET_CASE_BUILD)/late_copy.json > $(RESET_CASE_BUILD)/late_copy.txt 2>&1; then \
	  echo "reset-polarity-check: the copy check passed a copy moved one stage on"; exit 1; fi
	@grep -q "is not an exact duplicate" $(RESET_CASE_BUILD)/late_copy.txt \
	  || { echo "reset-polarity-check: the copy check failed without its message"; cat $(RESET_CASE_BUILD)/late_copy.txt; exit 1; }
	@$(call reset_equiv_prove,$(RESET_CASE_BUILD)/before.json,$(RESET_CASE_BUILD)/after.json,rp_case,$(RESET_CASE_BUILD)/prove_after,300) \
	  || { echo "reset-polarity-check: the rewritten case is not proved equal"; tail -20 $(RESET_CASE_BUILD)/prove_after.log; exit 1; }
	@grep -q "Equivalence successfully proven" $(RESET_CASE_BUILD)/prove_after.log \
	  || { echo "reset-polarity-check: no proof in $(RESET_CASE_BUILD)/prove_after.log"; exit 1; }
	@for variant in wrong late_copy; do \
	  if $(call reset_equiv_prove,$(RESET_CASE_BUILD)/before.json,$(RESET_CASE_BUILD)/$$variant.json,rp_case,$(RESET_CASE_BUILD)/prove_$$variant,300); then \
	    echo "reset-polarity-check: the $$variant case was proved equal, it must differ"; exit 1; fi; \
	  $(call reset_equiv_unproven,$(RESET_CASE_BUILD)/prove_$$variant) \
	    || { echo "reset-polarity-check: the proof of the $$variant case stopped without a verdict"; tail -20 $(RESET_CASE_BUILD)/prove_$$variant.log; exit 1; }; \
	done
	@echo "reset-polarity-check: $$(grep '^flops rewired' $(RESET_CASE_BUILD)/after.txt); rewritten case equal over 2000 cycles and proved equal \
	($(call reset_equiv_count,$(RESET_CASE_BUILD)/prove_after,proven) points); unflipped rewrite caught in simulation \
	and proof ($(call reset_equiv_count,$(RESET_CASE_BUILD)/prove_wrong,unproven) points unproven); copy moved one stage on refused \
	by the copy check and caught by the proof ($(call reset_equiv_count,$(RESET_CASE_BUILD)/prove_late_copy,unproven) unproven)"
