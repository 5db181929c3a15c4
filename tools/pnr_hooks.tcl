# ==========================================================================
# pnr_hooks.tcl - settings only laypnr takes
# ==========================================================================

# Its tree builder spends skew on timing unless -max_skew bounds it; the
# block's limit is 0.6 ns, so the tree is held to 0.5 ns.
set cts_options {-max_skew 0.5}

# Per-net layer range, for clock nets that drive gates and registers alike
proc route_net_layers {nets layers} {
  set_net_routing -layers $layers {*}[lmap net $nets {$net getName}]
}

# Options of the detailed router that route these nets first and move them last
proc route_keep_nets {nets} {
  return [list -first_nets [lmap net $nets {$net getName}]]
}
