# ==========================================================================
# overrun_compact.tcl - the overrun fix on the compact derivative
# ==========================================================================
# Read by the layout change (flow/sync_refiner/eco.tcl) and by the report of
# the endpoints it touches (scripts/eco_endpoints.tcl). Names are those of
# the derivative's final layout of release 2.1, which the stage checks by
# checksum before use. The gates are release 2.0's, and only the repair
# buffer on the inverted prep_live differs.

# Every net that the change touches runs on Metal1 to Metal4 in release 2.1,
# and the new wires need no more than Metal2 and Metal3
set eco_layers Metal2-Metal3

# --------------------------------------------------------------------------
# Nets of the derivative that the change reads
# --------------------------------------------------------------------------
# role, net, and the instance and pin that must drive it
set eco_sources {
  best_last u_decision_unit.best_last {u_decision_unit.best_last$_DFF_PN0_ Q}
  take      u_decision_unit._0119_    {u_decision_unit._2850_ Y}
}

# --------------------------------------------------------------------------
# Loads moved
# --------------------------------------------------------------------------
# pass_valid takes take itself, the enable of the pass clock gate, and
# judge_valid takes best_last itself. The gates that added the inverted
# overrun keep their inputs and lose their loads.
#
# instance, pin, the role whose net it takes, and the net it leaves
set eco_moves {
  u_decision_unit.pass_valid$_DFF_PN0_  D take      u_decision_unit._0926_
  u_decision_unit.judge_valid$_DFF_PN0_ D best_last u_decision_unit._0902_
}

# --------------------------------------------------------------------------
# Inputs tied
# --------------------------------------------------------------------------
# The NOR3 that gives the overrun of a prepared step with nothing running
# has its input from the buffered inverse of prep_live tied high, so its
# output is low and abandon is the AND of overrun and run_live that already drives
# step_abort.
#
# role, level, instance, pin, and the net it leaves
set eco_ties {
  abandon_prepared high u_decision_unit._2946_ C net3369
}
