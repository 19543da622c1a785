# Each unit synthesized alone and placed and routed out of context, on three seeds, with every
# clock a third above its design figure: 67 MHz for the engine clock, 167 MHz for the memory
# clock and 133 MHz for the bridge clock. The timing summary of the full flow checks each run,
# so a unit that misses a clock on any seed fails the target (after all runs, under make -k).
OOC := $(BUILD)/ooc
OOC_SEEDS := 1 2 3

OOC_UNITS := slice event_unit dispatch regs consumer writer trace memory memory_chip bridge link_mem
OOC_TOP_slice := cqe_slice
OOC_TOP_event_unit := cqe_event_unit
OOC_TOP_dispatch := cqe_dispatch
OOC_TOP_regs := cqe_regs
OOC_TOP_consumer := cqe_consumer
OOC_TOP_writer := cqe_mem_writer
OOC_TOP_trace := cqe_trace
OOC_TOP_memory := cqe_memory
OOC_TOP_memory_chip := cqe_memory_chip
OOC_TOP_bridge := cqe_bridge
OOC_TOP_link_mem := cqe_link_mem_ooc
OOC_CLOCKS_slice := clk=67
OOC_CLOCKS_event_unit := clk=67
OOC_CLOCKS_dispatch := clk=67
OOC_CLOCKS_regs := clk=67
OOC_CLOCKS_consumer := clk=67
OOC_CLOCKS_writer := clk=67
OOC_CLOCKS_trace := clk_engine=67 clk_bridge=133
OOC_CLOCKS_memory := clk_mem=167 clk_engine=67 clk_capture=167
OOC_CLOCKS_memory_chip := clk_mem=167 clk_engine=67
OOC_CLOCKS_bridge := clk_bridge=133
OOC_CLOCKS_link_mem := clk_mem=167 side_clk_left=167 side_clk_right=167 clk_engine=67

# the read capture transfer of the memory unit keeps its related-clock bounds at the faster clock
OOC_RELATED_memory := --related clk_capture:clk_mem:$(CAPTURE_OFFSET)

# the link's memory-clock part has a top level of its own; pad cells become logic out of context
OOC_EXTRA_link_mem := fpga/ooc/cqe_link_mem_ooc.sv
OOC_MAP_link_mem := fpga/ooc/pad_cells.v
OOC_MAP_memory := fpga/ooc/pad_cells.v

OOC_RUNS := $(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(OOC)/$(unit)/timing_seed$(seed).txt))

.PHONY: ooc

ooc: $(OOC_RUNS)
	@failed=0; for unit in $(OOC_UNITS); do for seed in $(OOC_SEEDS); do \
	  echo "$$unit seed $$seed: $$(grep ' MHz ' $(OOC)/$$unit/timing_seed$$seed.txt \
	    | awk '{ printf "%s %s MHz %s, ", $$1, $$2, $$NF }')status $$(cat $(OOC)/$$unit/timing_seed$$seed.status)"; \
	  test "$$(cat $(OOC)/$$unit/timing_seed$$seed.status)" = 0 || failed=$$((failed + 1)); \
	done; done; echo "ooc: $$failed of $(words $(OOC_RUNS)) runs miss a clock or fail"; test $$failed = 0

# the unit's netlist, with the same reader and options as the whole design
$(OOC)/%/net.json: $(RTL_SOURCES) $(IO_CELLS) mk/ooc.mk $(wildcard fpga/ooc/*) fpga/reset_polarity.py
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "\
	  read_slang -D CQE_FPGA --top $(OOC_TOP_$*) $(YOSYS_DATDIR)/ecp5/cells_bb.v $(IO_CELLS) $(RTL_SOURCES) \
	    $(OOC_EXTRA_$*); \
	  hierarchy -top $(OOC_TOP_$*); \
	  $(if $(OOC_MAP_$*),techmap -autoproc -map $(OOC_MAP_$*) t:ODDRX1F t:BB;) \
	  attrmap -remove syn_useioff; \
	  synth_ecp5 -nowidelut -top $(OOC_TOP_$*); \
	  attrmap -remove syn_useioff; \
	  tee -o $(@D)/utilization.txt stat; \
	  write_json $@.tmp"
	@! grep -m3 -E "ABC: execution of command .* failed|Assertion .* failed" $(@D)/synth.log \
	  || { echo "ooc: ABC failed on $*, its netlist is not trusted"; rm -f $@.tmp; exit 1; }
	python3 fpga/reset_polarity.py $@.tmp $@.rewired --summary $(@D)/reset_polarity.txt > /dev/null
	rm -f $@.tmp
	mv $@.rewired $@

# the clocks of the unit, given to nextpnr before packing
$(OOC)/%/clocks.py: mk/ooc.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach clock,$(OOC_CLOCKS_$*),'ctx.addClock("$(word 1,$(subst =, ,$(clock)))", $(word 2,$(subst =, ,$(clock))))') > $@

# one seed; nextpnr exits with an error when a clock misses, which the status file keeps
define OOC_RUN
$$(OOC)/$(1)/timing_seed$(2).txt: $$(OOC)/$(1)/net.json $$(OOC)/$(1)/clocks.py fpga/timing_summary.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1 \
	  --seed $(2) --pre-pack $$(OOC)/$(1)/clocks.py --json $$(OOC)/$(1)/net.json \
	  --report $$(OOC)/$(1)/report_seed$(2).json --detailed-timing-report \
	  --log $$(OOC)/$(1)/pnr_seed$(2).log > /dev/null 2>&1; \
	  pnr_status=$$$$?; \
	  python3 fpga/timing_summary.py --out-of-context $$(OOC_RELATED_$(1)) \
	    $$(foreach clock,$$(OOC_CLOCKS_$(1)),--require '$$(word 1,$$(subst =, ,$$(clock)))') \
	    --log $$(OOC)/$(1)/pnr_seed$(2).log $$(OOC)/$(1)/report_seed$(2).json > $$@.tmp 2>&1; \
	  timing_status=$$$$?; \
	  echo "nextpnr exit status $$$$pnr_status" >> $$@.tmp; \
	  echo $$$$((pnr_status | timing_status)) > $$(OOC)/$(1)/timing_seed$(2).status
	mv $$@.tmp $$@
endef

$(foreach unit,$(OOC_UNITS),$(foreach seed,$(OOC_SEEDS),$(eval $(call OOC_RUN,$(unit),$(seed)))))
