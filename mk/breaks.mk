BREAKS := $(BUILD)/breaks
BREAKS_JOBS ?= 3
BREAKS_PARALLEL ?= 2

.PHONY: sim-check-breaks

$(BREAKS)/obj/Vtb_top: $(RTL_SOURCES) $(TB_PACKAGES) $(TB_MODELS) $(TB_PRIMS) $(TB_TOP) mk/sim.mk
	@mkdir -p $(BREAKS)
	$(VERILATOR_SIM) -j $(BREAKS_JOBS) -Mdir $(BREAKS)/obj --top-module tb_top \
	  $(RTL_SOURCES) $(TB_PRIMS) $(TB_PACKAGES) $(TB_MODELS) tb/top/tb_top.sv > $(BREAKS)/build.log 2>&1 \
	  || { grep -m20 '%Error' $(BREAKS)/build.log; exit 1; }

# each check of the consumer reset scenarios, the burst rate, the SECDED outcome scenarios and the configure scenarios, broken once
sim-check-breaks: $(BREAKS)/obj/Vtb_top
	BREAKS_PARALLEL=$(BREAKS_PARALLEL) bash tools/check_breaks.sh $(BREAKS)
