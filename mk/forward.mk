# ============================================================================
# forward.mk
# Formal checks of the forward model against release 1.0
# ============================================================================

# Outside CI. Every check must pass, and every damaged copy must fail its
# check. The product check is the long one: each of its 510 cases with fx
# above 0 took about 100 s with minisat, so it needs most of a day.
.PHONY: forward-equiv forward-equiv-fault

forward-equiv:
	tests/equiv/forward_equiv.sh build/equiv/forward

forward-equiv-fault:
	tests/equiv/forward_equiv.sh build/equiv/forward-fault fault
