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
