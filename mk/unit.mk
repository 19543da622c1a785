.PHONY: unit

UNIT_SCRIPTS := $(sort $(wildcard tb/unit/*/run.sh))

# every unit testbench, one after the other; any failure fails the target
unit:
	@mkdir -p $(BUILD)
	@failed=0; for script in $(UNIT_SCRIPTS); do \
	  echo "unit: $$script"; \
	  MEM_UNIT_FAULTS=0 bash $$script > $(BUILD)/unit_$$(basename $$(dirname $$script)).log 2>&1 \
	    && echo "unit: $$script passed" || { echo "unit: $$script FAILED"; failed=$$((failed + 1)); }; \
	done; [ $$failed -eq 0 ]
