# Options of laypnr's own for the layout stages in flow/, by the procs that those stages call

# The tree builder spends skew on setup unless a limit bounds it, and port registers must stay
# near the mean arrival.
proc tree_options {} {
  return [list -max_skew $::clock_skew_limit]
}

# Clock gates that the tree takes as leaves, driving their registers directly
proc mark_leaf_gates {gates} {
  set_cts_config -leaf_gates $gates
}
