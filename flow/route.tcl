# ----------------------------------------------------------------------
# route.tcl
# Detailed route, fill cells and routed timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
load_stage 9_groute {slow fast}

set reports $rev_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $reports/route_drc.rpt \
    -verbose              1

# ----------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------

# plain fill only: the kit's decap cells break Metal1 spacing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Router checks
# ----------------------------------------------------------------------

proc count_markers {file_name} {
    if {![file exists $file_name]} {
        return 0
    }
    set report [open $file_name]
    set count [regexp -all {violation type:} [read $report]]
    close $report
    return $count
}

set violations [count_markers $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set summary [open $reports/route_checks.txt w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
puts "route: $violations router violations, $antennas antenna violations"

# the database and DEF are written before extraction
save_stage 10_route

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

extract_stage_parasitics 10_route
report_corner_timing route
report_limit_violations route
report_clock_trees $reports/clock_route.txt
