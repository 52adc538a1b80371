# ============================================================================
# divider.mk
# Divider and integrator proofs, and the divider unit test
# ============================================================================

.PHONY: divider-equiv divider-equiv-fault integrator-equiv integrator-equiv-fault \
        divider-cases divider-test divider-test-fault

# ----------------------------------------------------------------------------
# Equivalence with release 1.0 (SymbiYosys)
# ----------------------------------------------------------------------------

# Each unit against its release 1.0 copy in tests/equiv, with the same
# latency, so every port is compared in every cycle. The fault targets pass
# only when each damaged copy of a unit fails its proof.
divider-equiv:
	tests/equiv/prove.sh divider build/equiv/divider

divider-equiv-fault:
	tests/equiv/prove.sh divider build/equiv/divider fault

integrator-equiv:
	tests/equiv/prove.sh integrator build/equiv/integrator

integrator-equiv-fault:
	tests/equiv/prove.sh integrator build/equiv/integrator fault

# ----------------------------------------------------------------------------
# Divider unit test (Verilator)
# ----------------------------------------------------------------------------

DIVIDER_TEST_DIR ?= build/unit/divider
DIVIDER_TEST_RTL ?= rtl/lss_divider.sv

divider-cases:
	python3 tests/unit/gen_divider_cases.py

divider-test:
	@command -v verilator >/dev/null || { echo "divider-test: verilator not found"; exit 1; }
	rm -rf $(DIVIDER_TEST_DIR)
	mkdir -p $(DIVIDER_TEST_DIR)
	verilator --binary --timing -j $(NUM_CORES) --top-module divider_tb -Mdir $(DIVIDER_TEST_DIR) \
		tests/unit/divider_tb.sv $(DIVIDER_TEST_RTL) > /dev/null
	@timeout 60 $(DIVIDER_TEST_DIR)/Vdivider_tb > $(DIVIDER_TEST_DIR)/test.log 2>&1; \
		status=$$?; grep -v "^- " $(DIVIDER_TEST_DIR)/test.log; \
		if [ $$status -ne 0 ]; then echo "divider-test: the test ended with status $$status"; exit 1; fi; \
		grep -qx "DIVIDER TEST PASS" $(DIVIDER_TEST_DIR)/test.log

# The rounding of the damaged copy takes ties away from zero, so the test
# must fail on the ties, and only there.
DIVIDER_FAULT_DIR = build/unit/divider_fault

divider-test-fault:
	rm -rf $(DIVIDER_FAULT_DIR)
	mkdir -p $(DIVIDER_FAULT_DIR)
	sed 's/((round_difference\[i\]\[16:0\] != 17.d0) | shift\[STAGES\]\[i\]\[0\])/1'"'"'b1/' \
		rtl/lss_divider.sv > $(DIVIDER_FAULT_DIR)/lss_divider.sv
	@changed=$$(diff rtl/lss_divider.sv $(DIVIDER_FAULT_DIR)/lss_divider.sv | grep -c '^>'); \
		if [ "$$changed" != 1 ]; then echo "divider-test-fault: expected one line changed, found $$changed"; exit 1; fi
	@if $(MAKE) --no-print-directory divider-test DIVIDER_TEST_DIR=$(DIVIDER_FAULT_DIR)/run \
			DIVIDER_TEST_RTL=$(DIVIDER_FAULT_DIR)/lss_divider.sv NUM_CORES=$(NUM_CORES); then \
		echo "divider-test-fault: the test passed with ties rounded away from zero"; exit 1; fi
	@grep -qx "DIVIDER TEST FAIL" $(DIVIDER_FAULT_DIR)/run/test.log || \
		{ echo "divider-test-fault: the test did not run to DIVIDER TEST FAIL"; exit 1; }
	@echo "divider-test-fault: the test failed on the damaged rounding as expected"
