# The SECDED decoder, written for the mapper, proved equal to its plain reference for every data
# width from 1 to 64 bits, once as written and once with its pieces as ECP5 LUT cells (the LUT4
# model of Yosys); a broken copy of the reference, which never corrects data bit 40, is made from
# it in the build folder and must be found different.
SECDED_EQUIV := $(BUILD)/secded_equiv
SECDED_EQUIV_SOURCES := rtl/pkg/cqe_secded_pkg.sv rtl/wrap/cqe_secded_decode.sv tests/cases/secded/secded_equiv.sv
SECDED_EQUIV_AIG := hierarchy -top secded_equiv; flatten; techmap -map +/ecp5/cells_sim.v t:LUT4; flatten; \
  opt -fast; techmap; opt -fast; aigmap; write_aiger

# The outputs are ORed into one and proved zero by ABC's iprove. The SAT pass of Yosys did not
# finish within 30 minutes, because the decoder's XOR trees are cut differently from the reference's.
SECDED_EQUIV_PROVE := strash; orpos; iprove

.PHONY: secded-equiv

secded-equiv:
	@mkdir -p $(SECDED_EQUIV)
	sed -e 's/^module secded_decode_reference/module secded_decode_broken/' \
	  -e 's/(parity_error \&\& syndrome == POSITION)/(parity_error \&\& syndrome == POSITION \&\& bit_index != 40)/' \
	  tests/cases/secded/secded_decode_reference.sv > $(SECDED_EQUIV)/secded_decode_broken.sv
	@grep -q "bit_index != 40" $(SECDED_EQUIV)/secded_decode_broken.sv \
	  || { echo "secded-equiv: the fault was not planted in the broken copy"; exit 1; }
	yosys -q -l $(SECDED_EQUIV)/reference.log -p "read_slang --top secded_equiv $(SECDED_EQUIV_SOURCES) \
	  tests/cases/secded/secded_decode_reference.sv; $(SECDED_EQUIV_AIG) $(SECDED_EQUIV)/reference.aig" > /dev/null
	yosys -q -l $(SECDED_EQUIV)/fpga.log -p "read_slang -D CQE_FPGA --top secded_equiv fpga/ecp5_io_cells.v \
	  $(SECDED_EQUIV_SOURCES) tests/cases/secded/secded_decode_reference.sv; select -assert-min 1 t:LUT4; \
	  $(SECDED_EQUIV_AIG) $(SECDED_EQUIV)/fpga.aig" > /dev/null
	yosys -q -l $(SECDED_EQUIV)/broken.log -p "read_slang -D REFERENCE=secded_decode_broken --top secded_equiv \
	  $(SECDED_EQUIV_SOURCES) $(SECDED_EQUIV)/secded_decode_broken.sv; $(SECDED_EQUIV_AIG) $(SECDED_EQUIV)/broken.aig" > /dev/null
	for form in reference fpga broken; do \
	  yosys-abc -c "read_aiger $(SECDED_EQUIV)/$$form.aig; $(SECDED_EQUIV_PROVE)" > $(SECDED_EQUIV)/$$form.prove.log \
	    || { echo "secded-equiv: ABC failed on the $$form form"; exit 1; }; \
	done
	@grep -q "^UNSATISFIABLE" $(SECDED_EQUIV)/reference.prove.log \
	  || { echo "secded-equiv: the decoder differs from its reference or the proof did not finish"; exit 1; }
	@grep -q "^UNSATISFIABLE" $(SECDED_EQUIV)/fpga.prove.log \
	  || { echo "secded-equiv: the decoder's LUT form differs from the reference or the proof did not finish"; exit 1; }
	@grep -q "^SATISFIABLE" $(SECDED_EQUIV)/broken.prove.log \
	  || { echo "secded-equiv: the broken reference was not found different"; exit 1; }
	@echo "secded-equiv: decoder equal to its reference at widths 1 to 64, as written and as LUT cells, broken copy found different"

# The reset rewrite of fpga/reset_polarity.py proved equal to the netlist before it with the equiv
# passes of Yosys. Flops, LUTs and carry cells get the models of cells_sim.v, flattened only after
# equiv_make has merged the cells of one name, type and parameters (their inputs, clocks included,
# become proof points); block RAM, LUT RAM, PLL and I/O cells stay black boxes matched by name.
# fpga/reset_equiv.py pairs each source flop copy with its source. Cells without a SAT model
# ($_TBUF_) count as free inputs, so they can fail a point but never prove one. The $equiv cells
# are kept through opt_clean, which only rewrites their inputs to one name per net, so that the
# points shared by both netlists are seen as proven without a SAT call each. equiv_induct is not
# run: once a point is left its problem spans the whole design (6 million variables, 14 GB, no
# result after 9 minutes on the moved copy), so a point that only induction could prove, such as
# a copy with a clock enable, fails the target instead.
# $(call reset_equiv_prove,before,after,top,prefix,seconds)
RESET_EQUIV_MODELS := =TRELLIS_FF =LUT4 =LUT2 =CCU2C =PFUMX =L6MUX21

reset_equiv_prove = rm -f $(4).log && python3 fpga/reset_equiv.py $(1) $(2) $(4).pairs.ys > $(4).pairs.txt && \
  $(RESET_EQUIV_TIME) timeout $(5) yosys -q -l $(4).log -p "\
    read_json $(2); delete =A:blackbox; rename $(3) gate; design -stash gate; \
    read_json $(1); delete =A:blackbox; rename $(3) gold; \
    design -copy-from gate -as gate gate; design -delete gate; \
    read_verilog -DNO_INCLUDES +/ecp5/cells_sim.v; read_verilog -lib -nooverwrite +/ecp5/cells_bb.v; \
    blackbox =* =gold =gate $(RESET_EQUIV_MODELS) %u %u %u %u %u %u %u %d; \
    equiv_make -inames gold gate equiv; \
    hierarchy -top equiv; proc; flatten -wb; proc; \
    select -assert-none $(foreach type,TRELLIS_FF LUT4 LUT2 CCU2C PFUMX L6MUX21 \$$paramod*,equiv/t:$(type)); \
    async2sync; \
    tee -o $(4).cells.txt stat; \
    cd equiv; script $(4).pairs.ys; cd ..; \
    setattr -set keep 1 equiv/t:\$$equiv; opt_clean; \
    equiv_simple -seq 2 -ignore-unknown-cells; \
    equiv_status -assert" > /dev/null 2>&1

# a wrong rewrite must end in unproven points, not in a crash or a time-out
reset_equiv_unproven = grep -q "unproven \$$equiv cells in 'equiv_status -assert'" $(1).log
reset_equiv_count = $$(grep -o '[0-9]* are $(2)' $(1).log | tail -1 | cut -d' ' -f1)

# whole design: the rewrite as built, the rewrite without the LSRMUX flip, and a copy moved one
# stage on (its D taken from its source's Q, so its loads leave reset a cycle late)
RESET_EQUIV := $(BUILD)/reset_equiv
RESET_EQUIV_SECONDS := 3600

# wall time and peak memory of each whole-design proof, in its .time file
$(RESET_EQUIV)/%.result: RESET_EQUIV_TIME = /usr/bin/time -f "%e s, %M kB" -o $(basename $@).time

.PHONY: reset-equiv

reset-equiv: $(RESET_EQUIV)/rewritten.result $(RESET_EQUIV)/no_flip.result $(RESET_EQUIV)/late_copy.result
	@cat $^

$(RESET_EQUIV)/no_flip.json: $(FLOW)/cqe_top.json fpga/reset_polarity.py
	@mkdir -p $(@D)
	python3 fpga/reset_polarity.py --no-flip $(FLOW)/cqe_top_synth.json $@ > $(@D)/no_flip.txt

$(RESET_EQUIV)/late_copy.json: $(FLOW)/cqe_top.json
	@mkdir -p $(@D)
	jq -e '.modules.cqe_top.cells as $$cells | ([$$cells | keys[] | select(contains("$$reset_copy"))] | first) as $$copy | if $$copy == null then error("no source flop copy in the netlist") else .modules.cqe_top.cells[$$copy].connections.DI = $$cells[$$copy | split("$$reset_copy")[0]].connections.Q end' $< > $@.tmp
	mv $@.tmp $@

$(RESET_EQUIV)/rewritten.result: $(FLOW)/cqe_top.json fpga/reset_equiv.py mk/equiv.mk
	@mkdir -p $(@D)
	@$(call reset_equiv_prove,$(FLOW)/cqe_top_synth.json,$<,cqe_top,$(RESET_EQUIV)/rewritten,$(RESET_EQUIV_SECONDS)) \
	  || { echo "reset-equiv: the rewritten netlist is not proved equal (status $$?)"; tail -20 $(RESET_EQUIV)/rewritten.log; exit 1; }; \
	grep -q "Equivalence successfully proven" $(RESET_EQUIV)/rewritten.log \
	  || { echo "reset-equiv: no proof in $(RESET_EQUIV)/rewritten.log"; exit 1; }; \
	echo "reset-equiv: rewritten netlist equal to the netlist before the rewrite, \
	$(call reset_equiv_count,$(RESET_EQUIV)/rewritten,proven) points, $$(sed 's/^reset_equiv: //' $(RESET_EQUIV)/rewritten.pairs.txt), \
	$$(tail -1 $(RESET_EQUIV)/rewritten.time)" > $@

$(RESET_EQUIV)/%.result: $(RESET_EQUIV)/%.json $(FLOW)/cqe_top.json fpga/reset_equiv.py mk/equiv.mk
	@if $(call reset_equiv_prove,$(FLOW)/cqe_top_synth.json,$<,cqe_top,$(RESET_EQUIV)/$*,$(RESET_EQUIV_SECONDS)); then \
	  echo "reset-equiv: the $* netlist was proved equal, it must differ"; exit 1; fi; \
	$(call reset_equiv_unproven,$(RESET_EQUIV)/$*) \
	  || { echo "reset-equiv: the proof on the $* netlist stopped without a verdict"; tail -20 $(RESET_EQUIV)/$*.log; exit 1; }; \
	echo "reset-equiv: $* netlist caught, $(call reset_equiv_count,$(RESET_EQUIV)/$*,unproven) points unproven, \
	$$(tail -1 $(RESET_EQUIV)/$*.time)" > $@
