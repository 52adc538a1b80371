# ============================================================================
# forward.mk
# Formal checks of the forward model against release 1.0
# ============================================================================

# Outside CI (yosys and ABC, several minutes). Every check must pass, and
# every damaged copy must fail its check.
.PHONY: forward-equiv forward-equiv-fault

forward-equiv:
	tests/equiv/forward_equiv.sh build/equiv/forward

forward-equiv-fault:
	tests/equiv/forward_equiv.sh build/equiv/forward-fault fault
