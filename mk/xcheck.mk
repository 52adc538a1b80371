# ============================================================================
# xcheck.mk
# Four-state reset check in Icarus Verilog
# ============================================================================

XCHECK_RTL    ?= rtl
XCHECK_DIR    ?= build/xcheck
XCHECK_MODELS  = $(sort $(wildcard sim/*.sv))
XCHECK_BENCH   = tb/reset_xcheck_tb.sv

.PHONY: xcheck xcheck-fault

# ----------------------------------------------------------------------------
# Check on the RTL
# ----------------------------------------------------------------------------

# Icarus Verilog 13 rejects several SystemVerilog constructs of the RTL
# (assignment patterns with default or member keys, unpacked arrays as
# function ports and in whole-array assignments) and aborts on member selects
# of struct array elements. The RTL is therefore elaborated by read_slang, the
# front end of synthesis, and written as plain Verilog with no optimisation
# pass, which could treat X as a free value. Initial values are removed and
# then rejected, so that every register without a reset starts unknown.
# Writes into packed arrays elaborate to bitwise and indexed multiplexers,
# which Icarus lacks, so they are mapped to plain gates first.
# The SRAM and clock gate models are compiled by Icarus as written.
xcheck:
	@command -v yosys >/dev/null || { echo "xcheck: yosys not found"; exit 1; }
	@command -v iverilog >/dev/null || { echo "xcheck: iverilog not found"; exit 1; }
	@test -n "$(wildcard $(XCHECK_RTL)/*.sv)" || { echo "xcheck: no RTL in $(XCHECK_RTL)"; exit 1; }
	@test -n "$(XCHECK_MODELS)" || { echo "xcheck: no models in sim"; exit 1; }
	rm -rf $(XCHECK_DIR)
	mkdir -p $(XCHECK_DIR)
	iverilog -V 2>/dev/null | head -n 1
	yosys -q -l $(XCHECK_DIR)/elaborate.log -p "read_slang --top tulameen_lss \
		$(sort $(wildcard $(XCHECK_RTL)/*.sv)) $(XCHECK_MODELS) \
		$(foreach model,$(basename $(notdir $(XCHECK_MODELS))),--blackboxed-module $(model)); \
		setattr -unset init; proc; bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr $(XCHECK_DIR)/tulameen_lss.v"
	@if grep -n "initial" $(XCHECK_DIR)/tulameen_lss.v; then \
		echo "xcheck: the elaborated RTL holds initial values"; exit 1; fi
	iverilog -g2012 -o $(XCHECK_DIR)/xcheck.vvp -s reset_xcheck_tb \
		$(XCHECK_BENCH) $(XCHECK_DIR)/tulameen_lss.v $(XCHECK_MODELS)
	@timeout 120 vvp -n $(XCHECK_DIR)/xcheck.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; \
		status=$$?; cat $(XCHECK_DIR)/xcheck.log; \
		if [ $$status -ne 0 ]; then echo "xcheck: vvp ended with status $$status"; exit 1; fi; \
		test "$$(tail -n 1 $(XCHECK_DIR)/xcheck.log)" = "XCHECK PASS"

# ----------------------------------------------------------------------------
# Check on RTL with one reset removed
# ----------------------------------------------------------------------------

# The write response valid loses its reset, so axil_bvalid must be reported
# unknown. The target passes only when the check fails in that way.
XCHECK_FAULT_DIR = build/xcheck_fault

xcheck-fault:
	rm -rf $(XCHECK_FAULT_DIR)
	mkdir -p $(XCHECK_FAULT_DIR)
	cp -r rtl $(XCHECK_FAULT_DIR)/rtl
	sed -i '/if (axil_rst) begin/,/end else begin/{/^ *b_valid *<= *1.b0;/d}' \
		$(XCHECK_FAULT_DIR)/rtl/lss_axil_regs.sv
	@removed=$$(diff rtl/lss_axil_regs.sv $(XCHECK_FAULT_DIR)/rtl/lss_axil_regs.sv | grep -c '^<'); \
		if [ "$$removed" != 1 ]; then \
		echo "xcheck-fault: expected one line removed, found $$removed"; exit 1; fi
	@if $(MAKE) --no-print-directory -f mk/xcheck.mk xcheck \
		XCHECK_RTL=$(XCHECK_FAULT_DIR)/rtl XCHECK_DIR=$(XCHECK_FAULT_DIR)/run; then \
		echo "xcheck-fault: the check passed without the reset of b_valid"; exit 1; fi
	@test "$$(tail -n 1 $(XCHECK_FAULT_DIR)/run/xcheck.log 2>/dev/null)" = "XCHECK FAIL" || \
		{ echo "xcheck-fault: the check did not run to XCHECK FAIL"; exit 1; }
	@grep -Eq '^axil_bvalid +axil_clk +yes +[0-9]+ +FAIL' $(XCHECK_FAULT_DIR)/run/xcheck.log || \
		{ echo "xcheck-fault: axil_bvalid was not reported unknown"; exit 1; }
	@echo "xcheck-fault: the check failed on axil_bvalid as expected"
