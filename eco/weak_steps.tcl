# ==========================================================================
# weak_steps.tcl - the weak-step change as gates on release 1.2
# ==========================================================================
# Read by the layout change (flow/sync_refiner/eco.tcl) and by the report of
# the endpoints it touches (scripts/eco_endpoints.tcl). Names are those of
# release 1.2's final layout, which the stage checks by checksum before use.

# --------------------------------------------------------------------------
# Nets of release 1.2 that the change reads
# --------------------------------------------------------------------------
# role, net, and the instance and pin that must drive it
set eco_sources {
  lock         u_decision_unit.judge_lock          {u_decision_unit.judge_lock$_DFF_P_ Q}
  lock_n       net9726                             {rebuffer9734 Y}
  tracking_n   u_decision_unit._0594_              {u_decision_unit._3407_ Y}
  vote_judge   net6889                             {rebuffer6897 Y}
  vote_step    u_decision_unit._2125_              {u_decision_unit._5016_ Y}
  column_f0    {u_decision_unit.judge_column_f\[0\]} {{u_decision_unit.judge_column_f\[0\]$_DFF_P_} Q}
  column_f1    {u_decision_unit.judge_column_f\[1\]} {{u_decision_unit.judge_column_f\[1\]$_DFF_P_} Q}
  apply0       u_decision_unit._1227_              {u_decision_unit._4040_ Y}
  apply1       net9394                             {rebuffer9402 X}
  apply2       u_decision_unit._0785_              {u_decision_unit._3598_ Y}
  prep_cell0_n u_decision_unit._0389_              {u_decision_unit._3202_ Y}
  prep_cell1_n u_decision_unit._0708_              {u_decision_unit._3521_ Y}
}

# --------------------------------------------------------------------------
# New logic
# --------------------------------------------------------------------------
# The hold is the first tracking step below THRESH: lock 0, the step's
# tracking bit 1 and the step's copy of the weak flag 0. The decision logic
# of release 1.2 stays, and a hold turns its restart off (the lock seen as
# 1) and its three tracking updates off (timing centre kept, frequency
# column seen as inner, vote counter kept).
#
# role, cluster, cell, inputs by pin, output net
set eco_gates {
  lock_or_hold      r3c08 sg13g2_o21ai_1 {A1 tracking_n A2 step_weak B1 lock_n}           u_decision_unit.lock_or_hold
  lock_or_hold_n    r3c08 sg13g2_inv_1   {A lock_or_hold}                                 u_decision_unit.lock_or_hold_n
  hold_n            r3c08 sg13g2_nand2_1 {A lock_or_hold B lock_n}                        u_decision_unit.weak_hold_n
  hold              r3c08 sg13g2_inv_1   {A hold_n}                                       u_decision_unit.weak_hold
  weak_next0        r3c08 sg13g2_nor2_1  {A hold_n B apply0}                              {u_decision_unit.gen_cell\[0\].weak_next}
  weak_next1        r3c08 sg13g2_nor2_1  {A hold_n B apply1}                              {u_decision_unit.gen_cell\[1\].weak_next}
  weak_next2        r3c09 sg13g2_nor2_1  {A hold_n B apply2}                              {u_decision_unit.gen_cell\[2\].weak_next}
  prep_weak_low     r3c08 sg13g2_mux2_1  {S prep_cell0_n A0 weak_flag1 A1 weak_flag0}     u_decision_unit.prep_weak_low
  prep_weak         r3c09 sg13g2_mux2_1  {S prep_cell1_n A0 weak_flag2 A1 prep_weak_low}  u_decision_unit.prep_weak
  centre_keep_n     r3c09 sg13g2_nor2_1  {A vote_judge B hold}                            u_decision_unit.centre_keep_n
  column_inner      r3c09 sg13g2_xor2_1  {A column_f0 B column_f1}                        u_decision_unit.column_inner
  column_outer      r3c09 sg13g2_a21oi_1 {A1 column_inner A2 column_inner B1 hold}        u_decision_unit.column_outer
  vote_step_n       r3c09 sg13g2_inv_1   {A vote_step}                                    u_decision_unit.vote_step_n
  vote_step_or_hold r3c09 sg13g2_nand2_1 {A vote_step_n B hold_n}                         u_decision_unit.vote_step_or_hold
}

# role, cluster, clock (the gated clock of the registers named), D, Q net
set eco_flops {
  weak_flag0 r3c08 {u_decision_unit.gen_cell\[0\].tc\[0\]$_DFF_PN0_} weak_next0 {u_decision_unit.gen_cell\[0\].weak_flag}
  weak_flag1 r3c08 {u_decision_unit.gen_cell\[1\].tc\[0\]$_DFF_PN0_} weak_next1 {u_decision_unit.gen_cell\[1\].weak_flag}
  weak_flag2 r3c09 {u_decision_unit.gen_cell\[2\].tc\[0\]$_DFF_PN0_} weak_next2 {u_decision_unit.gen_cell\[2\].weak_flag}
  step_weak  r3c09 u_decision_unit.step_tracking$_DFF_PN0_          prep_weak  u_decision_unit.step_weak
}

# --------------------------------------------------------------------------
# Loads moved to the new logic
# --------------------------------------------------------------------------
# instance, pin, the role whose net it takes, and the net it leaves
set eco_moves {
  u_decision_unit._3561_ A  lock_or_hold_n    net9726
  u_decision_unit._3562_ A  lock_or_hold_n    net9726
  u_decision_unit._3569_ B  lock_or_hold_n    net9726
  u_decision_unit._3576_ A  lock_or_hold      u_decision_unit.judge_lock
  u_decision_unit._4943_ B1 lock_or_hold      net12680
  u_decision_unit._3609_ A  centre_keep_n     u_decision_unit._0795_
  u_decision_unit._3578_ A  column_outer      u_decision_unit._0761_
  u_decision_unit._5017_ A1 vote_step_or_hold u_decision_unit._2125_
  u_decision_unit._5020_ A2 vote_step_or_hold u_decision_unit._2125_
  u_decision_unit._5022_ A1 vote_step_or_hold u_decision_unit._2125_
  u_decision_unit._5024_ B2 vote_step_or_hold u_decision_unit._2125_
  u_decision_unit._5027_ A1 vote_step_or_hold u_decision_unit._2125_
}
