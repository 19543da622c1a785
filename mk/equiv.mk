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
