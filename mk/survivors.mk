# ============================================================================
# survivors.mk
# Slice proofs of the surviving mutants
# ============================================================================

# Each surviving mutant of the sign-off draw is proved unable to reach what
# the rest of the design reads, on a model of the RTL lines around it, and
# every damaged copy of a model must fail. The models are copied from the RTL
# by hand, so an RTL change needs them read again. Outside CI (SymbiYosys).
.PHONY: survivor-proofs

survivor-proofs:
	tests/mutants/prove.sh build/survivors
	tests/mutants/prove.sh build/survivors fault
