# ----------------------------------------------------------------------
# clock_report.tcl
# Insertion delay, skew and SRAM clock advance per corner
# ----------------------------------------------------------------------

# Sign-off judges the spread of the registers on port paths only, so the
# whole tree is measured here: every register clock pin, and the SRAM
# clock pins against the registers' mean. Latency is the rising edge's,
# midway between its early and late arrival.

# {registers {pin latency ...} macros {pin latency ...}} of one clock
proc clock_sink_latencies {clock corner} {
    set found {registers {} macros {}}
    set head "($clock ^) r "
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[regexp $::clock_gate_pattern [get_property $cell ref_name]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend found $kind [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc mean_of {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# register mean latency of a clock at a corner
proc register_mean_latency {clock corner} {
    mean_of [dict values [dict get [clock_sink_latencies $clock $corner] registers]]
}

# Writes the table and returns the largest SRAM advance outside 0 to
# SRAM_CLOCK_LIMIT as a list of misses.
proc report_clock_trees {file_name} {
    set limit $::env(SRAM_CLOCK_LIMIT)
    set misses {}
    set report [open $file_name w]
    puts $report [format "%-11s %-5s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
    set macro_lines {}
    foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
        foreach corner $::corners {
            set sinks [clock_sink_latencies $clock $corner]
            set latencies [dict values [dict get $sinks registers]]
            if {![llength $latencies]} {
                puts $report [format "%-11s %-5s %9d" $clock $corner 0]
                continue
            }
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [mean_of $latencies]
            puts $report [format "%-11s %-5s %9d %9.3f %9.3f %9.3f %9.3f" $clock $corner \
                [llength $latencies] $low $mean $high [expr {$high - $low}]]
            dict for {pin latency} [dict get $sinks macros] {
                set advance [expr {$mean - $latency}]
                lappend macro_lines [format "%-50s %-5s %9.3f %9.3f" $pin $corner $latency $advance]
                if {$advance < 0.0 || $advance > $limit} {
                    lappend misses [format "%s %s advance %.3f" $pin $corner $advance]
                }
            }
        }
    }
    puts $report ""
    puts $report [format "%-50s %-5s %9s %9s" sram_clock_pin corner latency advance]
    foreach line $macro_lines {
        puts $report $line
    }
    puts $report ""
    puts $report "advance = register mean latency - SRAM pin latency, allowed 0 to $limit ns"
    foreach miss $misses {
        puts $report "outside: $miss"
    }
    close $report
    puts [exec cat $file_name]
    return $misses
}

# ----------------------------------------------------------------------
# On its own: the report of one stage database
# ----------------------------------------------------------------------

if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    source [file dirname [info script]]/common.tcl
    set ::clock_tree_built 1
    load_stage $::env(CLOCK_REPORT_STAGE) {slow typ fast}
    stage_parasitics $::env(CLOCK_REPORT_STAGE)
    file mkdir $rev_dir/reports
    report_clock_trees $rev_dir/reports/clock_$::env(CLOCK_REPORT_STAGE).txt
}
