# ----------------------------------------------------------------------
# groute.tcl
# Global route, antenna repair and timing on the routes
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
load_stage 8_cts {slow fast}

set reports $rev_dir/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/groute_congestion*.rpt]

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The router keeps the overflow it leaves as markers in the database,
# which serve as the stage's overflow count.
proc overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}
}

# Crowding Metal2 slows detailed routing most on this kit, so its
# capacity is cut furthest. The cuts are scaled by the share given.
proc route_all {share} {
    foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer [expr {$adjustment * $share}]
    }
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $::rev_dir/reports/groute_congestion.rpt
    global_route -congestion_iterations 100 -congestion_report_file $::rev_dir/reports/groute_congestion.rpt -verbose
    set overflow [overflow_markers]
    puts "groute: capacity cuts at [expr {round($share * 100)}] %, $overflow gcell edges over capacity"
    return $overflow
}

set overflow [route_all 1.0]

# ----------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
set figures [report_corner_timing groute_first]
set limits [report_limit_violations groute_first]

# Repair runs only where the routes broke timing or a limit, and its
# cells are routed incrementally.
set failing $limits
dict for {corner values} $figures {
    if {[lindex $values 0] < 0 || [lindex $values 2] < 0} {
        set failing 1
    }
}
if {$failing} {
    global_route -start_incremental
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    set overflow 1
}

# The incremental route leaves the overflow that it meets, so all nets
# are routed once more after a repair. Where a few gcell edges next to the
# macros stay over their cut capacity, the cuts are halved, and then
# dropped, until none is.
foreach share {1.0 0.5 0.0} {
    if {!$overflow} break
    set overflow [route_all $share]
}

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

set antennas [check_antennas -report_file $reports/groute_antennas.rpt]
puts "groute: $antennas antenna violations after repair"

# ----------------------------------------------------------------------
# Overflow and timing
# ----------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow that it can't
# place on free tracks. An edge over its adjusted capacity, which it
# accepts, fails the stage too.
set overflow [overflow_markers]
puts "groute: $overflow gcell edges over capacity"
if {$overflow > 0} {
    error "global route overflow on $overflow gcell edges: see groute_congestion.rpt"
}

estimate_parasitics -global_routing
report_corner_timing groute
report_limit_violations groute
report_clock_trees $rev_dir/reports/clock_groute.txt

save_stage 9_groute
