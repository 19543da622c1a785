.PHONY: faults

# planted faults, each on its own copy of the committed tree
faults: $(BUILD)/flow/cqe_top.json
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL CQE_NETLIST=$(abspath $(BUILD)/flow/cqe_top.json) SIM_PARALLEL=4 SIM_JOBS=6 \
	  python3 tools/faults.py run --build $(BUILD)/faults --parallel 3
