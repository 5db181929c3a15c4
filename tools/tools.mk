# ============================================================================
# tools.mk - the team's tools, as make sees them
# ============================================================================

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/mutants.mk

# Tool-neutral names for the top-level Makefile
.PHONY: equivalence-placed
equivalence-placed: eqcheck-placed
