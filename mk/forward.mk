# ============================================================================
# forward.mk
# Formal checks of the forward model against release 1.0
# ============================================================================

# Run by make unit-checks. Every check must pass, and every damaged copy must fail its
# check. FORWARD_JOBS one-thread ABC proofs run side by side. With four,
# forward-equiv takes about 10 minutes (splat_shares about 7 of them) and
# forward-equiv-fault about 9.5 minutes.
FORWARD_JOBS ?= 4

.PHONY: forward-equiv forward-equiv-fault

forward-equiv:
	JOBS=$(FORWARD_JOBS) tests/equiv/forward_equiv.sh build/equiv/forward

forward-equiv-fault:
	JOBS=$(FORWARD_JOBS) tests/equiv/forward_equiv.sh build/equiv/forward-fault fault
