# ----------------------------------------------------------------------
# eco.tcl
# Repair of the routed database where it still fails
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_report.tcl

set ::clock_tree_built 1
load_stage 10_route {slow fast}

set block   [ord::get_db_block]
set reports $rev_dir/reports
file mkdir $reports

# The flow's extraction read a data slew 1.2 % under sign-off's on one pin
# (1.250 against 1.265 ns, run c07), so the routed database is held to a
# data slew limit that much tighter than the constraints' 1.263 ns.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]

# ----------------------------------------------------------------------
# Failures of the routed database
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

# setup, hold and limit failures on the present parasitics, and the
# router's markers
proc failures {name drc_report} {
    set failed {}
    dict for {corner values} [report_corner_timing $name] {
        lassign $values setup setup_total hold hold_total
        if {$setup < 0} { lappend failed "setup $corner [format %.3f $setup]" }
        if {$hold < $::env(HOLD_FLOOR)} { lappend failed "hold $corner [format %.3f $hold]" }
    }
    set limits [report_limit_violations $name]
    if {$limits > 0} {
        lappend failed "limits $limits"
    }
    set markers [count_markers $drc_report]
    if {$markers > 0} {
        lappend failed "router $markers"
    }
    return $failed
}

proc write_summary {round failed} {
    set reports $::rev_dir/reports
    set summary [open $reports/eco_summary.txt w]
    puts $summary "eco_rounds $round"
    puts $summary "antenna_violations [check_antennas -report_file $reports/eco_antennas.rpt]"
    puts $summary "open_failures [llength $failed]"
    foreach item $failed {
        puts $summary "  $item"
    }
    close $summary
    puts [exec cat $reports/eco_summary.txt]
}

stage_parasitics 10_route
set failed [failures eco_start $reports/route_drc.rpt]

# ----------------------------------------------------------------------
# Nothing to mend
# ----------------------------------------------------------------------

# The routed database is taken over unchanged, and its files are copied
# rather than written again from this session.
if {![llength $failed]} {
    puts "eco: the routed database meets timing, limits and the router's rules"
    write_summary 0 {}
    report_clock_trees $reports/clock_eco.txt
    # copies are dated now, so that make sees the stage as done
    foreach file {.odb .def .spef _max.spef _min.spef} {
        file copy -force $rev_dir/10_route$file $rev_dir/11_eco$file
        file mtime $rev_dir/11_eco$file [clock seconds]
    }
    exit
}

# ----------------------------------------------------------------------
# One round
# ----------------------------------------------------------------------

# placement of every cell before the round: {name {master x y}}
proc placements {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

puts "eco: $failed"
remove_fillers
set before [placements]
global_route -start_incremental

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_pin_swap

# Hold is repaired on the extraction, up to the floor only. The global
# routes' estimates had passed these endpoints at the full margin, and a
# repair at that margin on the extraction reaches hundreds of endpoints.
repair_timing -hold -hold_margin $::env(HOLD_FLOOR)

# only new and resized cells move; the others are locked meanwhile
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# nets of new, moved or resized cells lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc           $reports/eco_drc.rpt \
    -verbose              1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 11_eco

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

extract_stage_parasitics 11_eco
set failed [failures eco $reports/eco_drc.rpt]
write_summary 1 $failed
report_clock_trees $reports/clock_eco.txt
