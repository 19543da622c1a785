# The SECDED decoder, written for the mapper, proved equal to its plain reference for every data
# width from 1 to 64 bits; a broken copy of the reference, which never corrects data bit 40, is
# made from it in the build folder and must be found different.
SECDED_EQUIV_SOURCES := rtl/pkg/cqe_secded_pkg.sv rtl/wrap/cqe_secded_decode.sv tests/cases/secded/secded_equiv.sv
SECDED_EQUIV_PROOF := hierarchy -top secded_equiv; flatten; opt -fast; sat -verify -prove mismatch 0

.PHONY: secded-equiv

secded-equiv:
	@mkdir -p $(BUILD)/secded_equiv
	sed -e 's/^module secded_decode_reference/module secded_decode_broken/' \
	  -e 's/(parity_error \&\& syndrome == POSITION)/(parity_error \&\& syndrome == POSITION \&\& bit_index != 40)/' \
	  tests/cases/secded/secded_decode_reference.sv > $(BUILD)/secded_equiv/secded_decode_broken.sv
	@grep -q "bit_index != 40" $(BUILD)/secded_equiv/secded_decode_broken.sv \
	  || { echo "secded-equiv: the fault was not planted in the broken copy"; exit 1; }
	yosys -q -l $(BUILD)/secded_equiv/reference.log -p "read_slang --top secded_equiv $(SECDED_EQUIV_SOURCES) \
	  tests/cases/secded/secded_decode_reference.sv; $(SECDED_EQUIV_PROOF)" > /dev/null \
	  || { echo "secded-equiv: the decoder differs from its reference or the proof did not finish"; exit 1; }
	@grep -q "SAT proof finished - no model found: SUCCESS" $(BUILD)/secded_equiv/reference.log \
	  || { echo "secded-equiv: no proof result in the log"; exit 1; }
	@if yosys -q -l $(BUILD)/secded_equiv/broken.log -p "read_slang -D REFERENCE=secded_decode_broken \
	  --top secded_equiv $(SECDED_EQUIV_SOURCES) $(BUILD)/secded_equiv/secded_decode_broken.sv; \
	  $(SECDED_EQUIV_PROOF)" > /dev/null 2>&1; then \
	  echo "secded-equiv: the broken reference was not found different"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" $(BUILD)/secded_equiv/broken.log \
	  || { echo "secded-equiv: the broken case failed without a counterexample"; exit 1; }
	@echo "secded-equiv: decoder equal to its reference at widths 1 to 64, broken copy found different"
