# ----------------------------------------------------------------------
# layout_hooks.tcl
# Router-specific steps that the layout stages call
# ----------------------------------------------------------------------

# Placement estimates that follow the kit's extraction rules. Without
# them the router prices wires by set_wire_rc alone, which put the clock
# insertion delay 0.18 ns above the extracted figure (run k04).
proc estimate_like_extraction {rules} {
    set_extraction_rules_file $rules
}

# Option of the tree builder that keeps one clock's tree from waiting for
# another's to spare hold cells. Release 1.1's bus clock became a chain of
# 16 buffers that way.
proc clock_tree_balance_off {} {
    return -no_tree_balance
}

# Options of the tree builder that name the cells of the tree's inner
# levels and bound its skew. Unasked, the builder spends up to a tenth of
# the period on skew for timing: revision A's register skew was 0.35 ns
# in run c08 and 0.20 ns with a bound of 0.20 ns (run k06).
proc clock_tree_limits {tree_buffers max_skew} {
    return [list -tree_buf $tree_buffers -max_skew $max_skew]
}
