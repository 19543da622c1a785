# The SECDED decoder, written for the mapper, proved equal to its plain reference for every data
# width from 1 to 64 bits; a broken copy of the reference must be found different.
SECDED_EQUIV_SOURCES := rtl/pkg/cqe_secded_pkg.sv rtl/wrap/cqe_secded_decode.sv tests/cases/secded/secded_equiv.sv
SECDED_EQUIV_PROOF := hierarchy -top secded_equiv; flatten; opt -fast; sat -verify -prove mismatch 0

.PHONY: secded-equiv

secded-equiv:
	@mkdir -p $(BUILD)/secded_equiv
	yosys -q -l $(BUILD)/secded_equiv/reference.log -p "read_slang --top secded_equiv $(SECDED_EQUIV_SOURCES) \
	  tests/cases/secded/secded_decode_reference.sv; $(SECDED_EQUIV_PROOF)" > /dev/null \
	  || { echo "secded-equiv: the decoder differs from its reference or the proof did not finish"; exit 1; }
	@grep -q "SAT proof finished - no model found: SUCCESS" $(BUILD)/secded_equiv/reference.log \
	  || { echo "secded-equiv: no proof result in the log"; exit 1; }
	@if yosys -q -l $(BUILD)/secded_equiv/broken.log -p "read_slang -D REFERENCE=secded_decode_broken \
	  --top secded_equiv $(SECDED_EQUIV_SOURCES) tests/cases/secded/secded_decode_broken.sv; \
	  $(SECDED_EQUIV_PROOF)" > /dev/null 2>&1; then \
	  echo "secded-equiv: the broken reference was not found different"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" $(BUILD)/secded_equiv/broken.log \
	  || { echo "secded-equiv: the broken case failed without a counterexample"; exit 1; }
	@echo "secded-equiv: decoder equal to its reference at widths 1 to 64, broken copy found different"
