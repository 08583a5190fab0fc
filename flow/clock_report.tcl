# ----------------------------------------------------------------------
# clock_report.tcl
# Clock tree depth, insertion delay, area and SRAM clock advance
# ----------------------------------------------------------------------

# Sign-off judges the spread of the registers on port paths only, so the
# whole tree is measured here: every register clock pin, and the SRAM
# clock pins against the registers' mean. Latency is the rising edge's,
# midway between its early and late arrival.

# rising-edge latency of a clock pin, or {} where the clock has no arrival
proc clock_pin_latency {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2.0}
}

# {registers {pin latency ...} macros {pin latency ...}} of one clock
proc clock_sink_latencies {clock corner} {
    set found {registers {} macros {}}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[regexp $::clock_gate_pattern [get_property $cell ref_name]]} continue
        set latency [clock_pin_latency $pin $clock $corner]
        if {$latency eq ""} continue
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macros" : "registers"}]
        dict lappend found $kind [get_full_name $pin] $latency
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

proc clock_names {} {
    lsort [lmap item [all_clocks] {get_name $item}]
}

# Insertion delay table and SRAM advance table from the sinks of each
# clock and corner ({clock {corner sinks}}); returns the SRAM advances
# outside 0 to SRAM_CLOCK_LIMIT as a list of misses.
proc write_clock_trees {report sinks_by_clock} {
    set limit $::env(SRAM_CLOCK_LIMIT)
    set misses {}
    puts $report [format "%-11s %-5s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]
    set macro_lines {}
    foreach clock [clock_names] {
        foreach corner $::corners {
            set sinks [dict get $sinks_by_clock $clock $corner]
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
    return $misses
}

# Writes the table and returns the largest SRAM advance outside 0 to
# SRAM_CLOCK_LIMIT as a list of misses.
proc report_clock_trees {file_name} {
    set sinks {}
    foreach clock [clock_names] {
        foreach corner $::corners {
            dict set sinks $clock $corner [clock_sink_latencies $clock $corner]
        }
    }
    set report [open $file_name w]
    set misses [write_clock_trees $report $sinks]
    close $report
    puts [exec cat $file_name]
    return $misses
}

# ----------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------

# Groups by instance-name prefix, tried in order: a register belongs to
# the first group whose prefix its name starts with and, where the group
# names a clock gate prefix, whose clock passes such a gate. A stage may
# set its own list before this file is sourced.
if {![info exists ::clock_register_groups]} {
    # group          name prefixes                 behind gate
    set ::clock_register_groups {
        ingress_data   {u_ingress.}                  u_ingress.u_data_gate.
        ingress        {u_ingress.}                  {}
        delay_0        {g_delay[0].}                 {}
        delay_1        {g_delay[1].}                 {}
        delay_2        {g_delay[2].}                 {}
        delay_3        {g_delay[3].}                 {}
        delay_4        {g_delay[4].}                 {}
        delay_5        {g_delay[5].}                 {}
        delay_6        {g_delay[6].}                 {}
        delay_7        {g_delay[7].}                 {}
        combiner       {u_combiner.}                 {}
        capture_stream {u_capture.g_stage_stream[}   {}
        capture        {u_capture.}                  {}
        lag_array      {u_lag_engine.g_lane[}        {}
        lag_engine     {u_lag_engine.}               {}
        solver         {u_solver.}                   {}
        regs           {u_regs.}                     {}
        axil           {u_axil.}                     {}
        reset          {rst_stage}                   {}
        spares         {spare_}                      {}
    }
}

# group of a register instance, given the clock gates on its clock path
proc register_group {name gates} {
    foreach {group prefixes gate} $::clock_register_groups {
        set matched 0
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        if {$gate eq ""} {
            return $group
        }
        foreach passed $gates {
            if {[string equal -length [string length $gate] $gate $passed]} {
                return $group
            }
        }
    }
    return {}
}

# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

set clock_tree_cell_pattern {^sg13g2_(buf|inv)_[0-9]+$}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc master_area {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# Walks the net of a clock port down to the clock pins in sink_pins (a
# dict of pin names). A cell's level is the number of cells between the
# port and its input, so the cell that the port drives is at level 0, and
# a sink's depth is the number of cells on its path. Returns
# {cells {name {level kind master area leaf}} sinks {pin {depth gates}}
#  others {name master}}.
proc clock_network {port sink_pins} {
    set block [ord::get_db_block]
    set cells {}
    set sinks {}
    set others {}
    set front [list [[$block findBTerm $port] getNet] 0 {}]
    while {[llength $front]} {
        set next {}
        foreach {net level gates} $front {
            set drives_sink 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set name [plain_name $inst]
                set pin $name/[[$iterm getMTerm] getName]
                if {[dict exists $sink_pins $pin]} {
                    dict set sinks $pin [list $level $gates]
                    set drives_sink 1
                    continue
                }
                set outputs {}
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs $output
                    }
                }
                # antenna diodes end here
                if {![llength $outputs]} continue

                set below $gates
                if {[regexp $::clock_gate_pattern [$master getName]]} {
                    set kind clock_gate
                    lappend below $name
                } elseif {[string match sram_clock_buffer_* $name]} {
                    set kind sram_clock_buffer
                } elseif {[regexp $::clock_tree_cell_pattern [$master getName]]} {
                    set kind [$master getName]
                } else {
                    set kind other
                    dict set others $name [$master getName]
                }
                dict set cells $name [list $level $kind [$master getName] [master_area $master] 0]
                foreach output $outputs {
                    lappend next [$output getNet] [expr {$level + 1}] $below
                }
            }
            # the driver of a net with sinks is a leaf
            if {$drives_sink && $level > 0} {
                set driver [plain_name [[$net getFirstOutput] getInst]]
                dict set cells $driver [lreplace [dict get $cells $driver] 4 4 1]
            }
        }
        set front $next
    }
    list cells $cells sinks $sinks others $others
}

# ----------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------

# The router names every cell that its hold repair inserts hold<N>, in
# the hold passes and in the hold fixes within the setup passes, from
# detailed placement to the ECO round.
set hold_cell_pattern hold*

# a hold cell whose output reaches a macro input through hold cells only
proc hold_cell_feeds_macro {inst} {
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach iterm [[$output getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    if {[[$load getMaster] isBlock]} {
                        return 1
                    }
                    if {[string match $::hold_cell_pattern [$load getName]]} {
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

# {count area at_macros masters {master count}}
proc hold_cell_figures {} {
    set count 0
    set area 0.0
    set at_macros 0
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::hold_cell_pattern [$inst getName]]} continue
        incr count
        set area [expr {$area + [master_area [$inst getMaster]]}]
        dict incr masters [[$inst getMaster] getName]
        if {[hold_cell_feeds_macro $inst]} {
            incr at_macros
        }
    }
    list count $count area $area at_macros $at_macros masters $masters
}

# ----------------------------------------------------------------------
# Whole report
# ----------------------------------------------------------------------

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# object from keys and values that are already JSON
proc json_object {pairs} {
    set items {}
    foreach {key value} $pairs {
        lappend items "[json_string $key]: $value"
    }
    return "{[join $items {, }]}"
}

proc json_list {values} {
    return "\[[join $values {, }]\]"
}

proc json_ns {value} {
    format %.4f $value
}

# {min mean max skew} of a list of latencies
proc spread_of {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [mean_of $values] $high [expr {$high - $low}]
}

proc report_section {report title} {
    puts $report ""
    puts $report $title
    puts $report [string repeat - [string length $title]]
}

# Writes the text report and its JSON summary of a stage and returns the
# errors: register clock pins without a clock, a path from its port or an
# arrival, registers in no group, groups with no register, cells of an
# unexpected kind on a clock network, and SRAM advances outside their
# window.
proc report_clock_structure {stage file_name json_name} {
    set errors {}
    set clocks [clock_names]

    # clock pins: registers, macros apart, clock gates left out
    set all_pins {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set cell [$pin instance]
        if {[regexp $::clock_gate_pattern [get_property $cell ref_name]]} continue
        set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "register"}]
        dict set all_pins [get_full_name $pin] $kind
    }
    set clock_of {}
    foreach clock $clocks {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            if {[dict exists $all_pins $name]} {
                dict lappend clock_of $name $clock
            }
        }
    }
    if {![dict size $all_pins]} {
        lappend errors "no register clock pins found"
    }
    foreach clock $clocks {
        if {![llength [all_registers -clock $clock -clock_pins -edge_triggered]]} {
            lappend errors "clock $clock has no register clock pins"
        }
    }
    dict for {pin kind} $all_pins {
        if {![dict exists $clock_of $pin]} {
            lappend errors "$kind clock pin $pin has no clock"
        } elseif {[llength [dict get $clock_of $pin]] > 1} {
            lappend errors "$kind clock pin $pin has more than one clock: [dict get $clock_of $pin]"
        }
    }

    # arrivals of every pin of each clock at each corner
    set sinks_by_clock {}
    set latency {}
    foreach clock $clocks {
        foreach corner $::corners {
            set sinks {registers {} macros {}}
            foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
                set name [get_full_name $pin]
                if {![dict exists $all_pins $name]} continue
                set value [clock_pin_latency $pin $clock $corner]
                if {$value eq ""} {
                    lappend errors "[dict get $all_pins $name] clock pin $name has no arrival of $clock at $corner"
                    continue
                }
                dict lappend sinks [expr {[dict get $all_pins $name] eq "macro" ? "macros" : "registers"}] $name $value
                dict set latency $name $corner $value
            }
            dict set sinks_by_clock $clock $corner $sinks
        }
    }

    # networks from each clock's source ports
    set networks {}
    set reached {}
    foreach clock $clocks {
        set sink_pins {}
        dict for {pin clocks_of_pin} $clock_of {
            if {$clock in $clocks_of_pin} {
                dict set sink_pins $pin 1
            }
        }
        foreach source [get_property [get_clocks $clock] sources] {
            set port [get_full_name $source]
            set network [clock_network $port $sink_pins]
            dict set networks $clock $network
            dict for {pin path} [dict get $network sinks] {
                dict set reached $pin [list $clock {*}$path]
            }
            dict for {name master} [dict get $network others] {
                lappend errors "cell $name ($master) on the $clock network is no buffer, inverter or clock gate"
            }
        }
    }
    dict for {pin kind} $all_pins {
        if {![dict exists $reached $pin]} {
            lappend errors "$kind clock pin $pin is not reached from a clock port"
        }
    }

    # registers by group and clock
    set members {}
    foreach {group prefixes gate} $::clock_register_groups {
        dict set members $group {}
    }
    dict for {pin kind} $all_pins {
        if {$kind ne "register" || ![dict exists $reached $pin]} continue
        lassign [dict get $reached $pin] clock depth gates
        set group [register_group [file dirname $pin] $gates]
        if {$group eq ""} {
            lappend errors "register clock pin $pin falls in no group"
            continue
        }
        dict lappend members $group [list $pin $clock $depth]
    }
    dict for {group pins} $members {
        if {![llength $pins]} {
            lappend errors "group $group holds no register"
        }
    }

    set report [open $file_name w]
    puts $report "Clock report of $stage in $::rev_dir"
    if {[file exists $::rev_dir/${stage}_max.spef]} {
        puts $report "Parasitics: extraction, slow at maximum RC (${stage}_max.spef), typ at nominal\
            (${stage}.spef), fast at minimum RC (${stage}_min.spef)"
    } else {
        puts $report "Parasitics: estimates, as the stage has no extraction"
    }

    # insertion delay and SRAM advance
    report_section $report "1 Insertion delay at the registers (ns)"
    set misses [write_clock_trees $report $sinks_by_clock]
    foreach miss $misses {
        lappend errors "SRAM clock $miss outside 0 to $::env(SRAM_CLOCK_LIMIT) ns"
    }
    set mean {}
    foreach clock $clocks {
        foreach corner $::corners {
            set values [dict values [dict get $sinks_by_clock $clock $corner registers]]
            if {[llength $values]} {
                dict set mean $clock $corner [mean_of $values]
            }
        }
    }
    set bus_difference {}
    puts $report ""
    foreach corner $::corners {
        if {[dict exists $mean s_axi_aclk $corner] && [dict exists $mean clk $corner]} {
            set difference [expr {[dict get $mean s_axi_aclk $corner] - [dict get $mean clk $corner]}]
            dict set bus_difference $corner $difference
            puts $report [format "s_axi_aclk mean - clk mean at %-5s %+9.3f ns" $corner $difference]
        }
    }

    # SRAM advance range at each corner
    set advance_range {}
    foreach corner $::corners {
        set advances {}
        foreach clock $clocks {
            if {![dict exists $mean $clock $corner]} continue
            foreach value [dict values [dict get $sinks_by_clock $clock $corner macros]] {
                lappend advances [expr {[dict get $mean $clock $corner] - $value}]
            }
        }
        if {[llength $advances]} {
            dict set advance_range $corner [list [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
        }
    }

    # depth
    report_section $report "2 Cells from the clock port to each register clock pin"
    puts $report "Counted: every cell on the path, the one that the port drives included (buffers,"
    puts $report "inverters and clock gates; an input buffer of the port would count too). Pins are those"
    puts $report "of all_registers -clock_pins -edge_triggered, clock gates left out, SRAMs apart."
    puts $report ""
    puts $report "[dict size $all_pins] clock pins found: [llength [lsearch -all [dict values $all_pins] register]]\
        registers (spares and reset stages among them), [llength [lsearch -all [dict values $all_pins] macro]] SRAMs"
    puts $report ""
    puts $report [format "%-11s %9s %9s %9s %9s" clock registers srams min_cells max_cells]
    set depths {}
    dict for {pin path} $reached {
        lassign $path clock depth
        dict lappend depths $clock [dict get $all_pins $pin] $depth
    }
    set depth_figures {}
    foreach clock $clocks {
        set register_depths {}
        set macro_depths {}
        if {[dict exists $depths $clock]} {
            foreach {kind depth} [dict get $depths $clock] {
                if {$kind eq "register"} {
                    lappend register_depths $depth
                } else {
                    lappend macro_depths $depth
                }
            }
        }
        if {![llength $register_depths]} {
            puts $report [format "%-11s %9d" $clock 0]
            continue
        }
        set histogram {}
        foreach depth [lsort -integer $register_depths] {
            dict incr histogram $depth
        }
        set low [tcl::mathfunc::min {*}$register_depths]
        set high [tcl::mathfunc::max {*}$register_depths]
        dict set depth_figures $clock [list min $low max $high histogram $histogram macros $macro_depths]
        puts $report [format "%-11s %9d %9d %9d %9d" $clock [llength $register_depths] [llength $macro_depths] $low $high]
    }
    puts $report ""
    puts $report [format "%-11s %9s %9s" clock cells registers]
    dict for {clock figures} $depth_figures {
        dict for {depth count} [dict get $figures histogram] {
            puts $report [format "%-11s %9d %9d" $clock $depth $count]
        }
    }
    dict for {clock figures} $depth_figures {
        set macro_depths [dict get $figures macros]
        if {[llength $macro_depths]} {
            puts $report "SRAM clock pins of $clock: [tcl::mathfunc::min {*}$macro_depths] to\
                [tcl::mathfunc::max {*}$macro_depths] cells"
        }
    }

    # groups
    report_section $report "3 Insertion delay by register group (ns)"
    puts $report "A register is in the first group whose prefix starts its instance name. to_mean is"
    puts $report "the group mean less the mean of all registers of its clock."
    foreach {group prefixes gate} $::clock_register_groups {
        if {$gate ne ""} {
            puts $report "$group takes only the registers behind a clock gate named $gate*"
        }
    }
    set group_figures {}
    foreach corner $::corners {
        puts $report ""
        puts $report [format "%-15s %-11s %-5s %9s %7s %9s %9s %9s %9s %9s" group clock corner registers cells \
            min_ns mean_ns max_ns skew_ns to_mean_ns]
        foreach {group prefixes gate} $::clock_register_groups {
            set by_clock {}
            foreach member [dict get $members $group] {
                lassign $member pin clock depth
                dict lappend by_clock $clock $pin $depth
            }
            dict for {clock items} $by_clock {
                set values {}
                set cells {}
                foreach {pin depth} $items {
                    if {[dict exists $latency $pin $corner]} {
                        lappend values [dict get $latency $pin $corner]
                    }
                    lappend cells $depth
                }
                if {![llength $values]} continue
                lassign [spread_of $values] low average high skew
                set to_mean [expr {$average - [dict get $mean $clock $corner]}]
                set span "[tcl::mathfunc::min {*}$cells]-[tcl::mathfunc::max {*}$cells]"
                puts $report [format "%-15s %-11s %-5s %9d %7s %9.3f %9.3f %9.3f %9.3f %+9.3f" $group $clock $corner \
                    [expr {[llength $items] / 2}] $span $low $average $high $skew $to_mean]
                dict set group_figures $group $clock registers [expr {[llength $items] / 2}]
                dict set group_figures $group $clock cells [list [tcl::mathfunc::min {*}$cells] [tcl::mathfunc::max {*}$cells]]
                dict set group_figures $group $clock $corner [list $low $average $high $skew $to_mean]
            }
        }
    }

    # area by level
    report_section $report "4 Clock network cells by level"
    puts $report "Level: cells between the port and the cell's input, so the cell that the port drives"
    puts $report "is at level 0. Area is the LEF master's width times height. The network total holds"
    puts $report "the tree buffers and inverters of every clock and the SRAM clock buffers; clock gates"
    puts $report "are listed apart. A leaf drives register or SRAM clock pins."
    set area_figures {}
    set network_total 0.0
    set tree_total 0.0
    set gate_total 0.0
    foreach clock $clocks {
        if {![dict exists $networks $clock]} continue
        set table {}
        set level_area {}
        set totals {tree 0 tree_area 0.0 leaves 0 leaf_area 0.0 sram 0 sram_area 0.0 gates 0 gate_area 0.0}
        dict for {name cell} [dict get $networks $clock cells] {
            lassign $cell level kind master area leaf
            if {![dict exists $table $level $kind]} {
                dict set table $level $kind {0 0.0}
            }
            lassign [dict get $table $level $kind] count sum
            dict set table $level $kind [list [expr {$count + 1}] [expr {$sum + $area}]]
            switch $kind {
                clock_gate {
                    dict incr totals gates
                    dict set totals gate_area [expr {[dict get $totals gate_area] + $area}]
                }
                sram_clock_buffer {
                    dict incr totals sram
                    dict set totals sram_area [expr {[dict get $totals sram_area] + $area}]
                }
                default {
                    dict incr totals tree
                    dict set totals tree_area [expr {[dict get $totals tree_area] + $area}]
                    if {$leaf} {
                        dict incr totals leaves
                        dict set totals leaf_area [expr {[dict get $totals leaf_area] + $area}]
                    }
                }
            }
            if {$kind ne "clock_gate"} {
                if {![dict exists $level_area $level]} {
                    dict set level_area $level 0.0
                }
                dict set level_area $level [expr {[dict get $level_area $level] + $area}]
            }
        }
        puts $report ""
        puts $report [format "%-11s %5s %-20s %7s %11s" clock level kind cells area_um2]
        foreach level [lsort -integer [dict keys $table]] {
            foreach kind [lsort [dict keys [dict get $table $level]]] {
                lassign [dict get $table $level $kind] count sum
                puts $report [format "%-11s %5d %-20s %7d %11.2f" $clock $level $kind $count $sum]
            }
        }
        set clock_total [expr {[dict get $totals tree_area] + [dict get $totals sram_area]}]
        puts $report [format "%-11s %-26s %7d %11.2f" $clock "tree buffers, inverters" \
            [dict get $totals tree] [dict get $totals tree_area]]
        puts $report [format "%-11s %-26s %7d %11.2f" $clock "  of which leaves" \
            [dict get $totals leaves] [dict get $totals leaf_area]]
        puts $report [format "%-11s %-26s %7d %11.2f" $clock "SRAM clock buffers" \
            [dict get $totals sram] [dict get $totals sram_area]]
        puts $report [format "%-11s %-26s %7s %11.2f" $clock "network total" "" $clock_total]
        puts $report [format "%-11s %-26s %7d %11.2f" $clock "clock gates (apart)" \
            [dict get $totals gates] [dict get $totals gate_area]]
        set network_total [expr {$network_total + $clock_total}]
        set tree_total [expr {$tree_total + [dict get $totals tree_area]}]
        set gate_total [expr {$gate_total + [dict get $totals gate_area]}]
        dict set area_figures $clock [list totals $totals total $clock_total levels $level_area]
    }
    puts $report ""
    puts $report [format "%-52s %11.2f" "tree buffers and inverters, all clocks (um2)" $tree_total]
    puts $report [format "%-52s %11.2f" "clock network with SRAM clock buffers (um2)" $network_total]
    puts $report [format "%-52s %11.2f" "clock gates, apart (um2)" $gate_total]

    # hold cells
    report_section $report "5 Hold cells"
    set hold [hold_cell_figures]
    puts $report "Rule: instances named $::hold_cell_pattern, which the router gives every cell that its hold"
    puts $report "repair inserts, from detailed placement to the ECO round."
    puts $report ""
    puts $report [format "%-30s %9d" hold_cells [dict get $hold count]]
    puts $report [format "%-30s %9.2f" hold_cell_area_um2 [dict get $hold area]]
    puts $report [format "%-30s %9d" hold_cells_at_macro_inputs [dict get $hold at_macros]]
    foreach master [lsort [dict keys [dict get $hold masters]]] {
        puts $report [format "  %-28s %9d" $master [dict get $hold masters $master]]
    }

    # errors
    report_section $report "6 Errors"
    puts $report "[dict size $all_pins] clock pins found ([llength [lsearch -all [dict values $all_pins] register]]\
        registers, [llength [lsearch -all [dict values $all_pins] macro]] SRAMs), [llength $errors] errors"
    foreach item $errors {
        puts $report "error: $item"
    }
    close $report

    # summary
    set clock_items {}
    foreach clock $clocks {
        set corner_items {}
        foreach corner $::corners {
            set values [dict values [dict get $sinks_by_clock $clock $corner registers]]
            if {![llength $values]} continue
            lassign [spread_of $values] low average high skew
            lappend corner_items $corner [json_object [list min_ns [json_ns $low] mean_ns [json_ns $average] \
                max_ns [json_ns $high] skew_ns [json_ns $skew]]]
        }
        set items [list insertion [json_object $corner_items]]
        if {[dict exists $depth_figures $clock]} {
            set histogram {}
            dict for {depth count} [dict get $depth_figures $clock histogram] {
                lappend histogram $depth $count
            }
            lappend items depth_min [dict get $depth_figures $clock min] \
                depth_max [dict get $depth_figures $clock max] depth_histogram [json_object $histogram]
        }
        if {[dict exists $area_figures $clock]} {
            set figures [dict get $area_figures $clock]
            set levels {}
            dict for {level area} [dict get $figures levels] {
                lappend levels $level [format %.2f $area]
            }
            set totals [dict get $figures totals]
            lappend items area_um2 [format %.2f [dict get $figures total]] area_by_level_um2 [json_object $levels] \
                tree_cells [dict get $totals tree] leaf_cells [dict get $totals leaves] \
                leaf_area_um2 [format %.2f [dict get $totals leaf_area]] \
                sram_clock_buffers [dict get $totals sram] clock_gates [dict get $totals gates] \
                clock_gate_area_um2 [format %.2f [dict get $totals gate_area]]
        }
        lappend clock_items $clock [json_object $items]
    }
    set group_items {}
    foreach {group prefixes gate} $::clock_register_groups {
        if {![dict exists $group_figures $group]} continue
        set per_clock {}
        dict for {clock figures} [dict get $group_figures $group] {
            set items [list registers [dict get $figures registers] \
                cells [json_list [dict get $figures cells]]]
            foreach corner $::corners {
                if {![dict exists $figures $corner]} continue
                lassign [dict get $figures $corner] low average high skew to_mean
                lappend items $corner [json_object [list min_ns [json_ns $low] mean_ns [json_ns $average] max_ns [json_ns $high] \
                    skew_ns [json_ns $skew] to_mean_ns [json_ns $to_mean]]]
            }
            lappend per_clock $clock [json_object $items]
        }
        lappend group_items $group [json_object $per_clock]
    }
    set difference_items {}
    dict for {corner difference} $bus_difference {
        lappend difference_items $corner [json_ns $difference]
    }
    set advance_items {}
    dict for {corner range} $advance_range {
        lappend advance_items $corner [json_object [list min_ns [json_ns [lindex $range 0]] max_ns [json_ns [lindex $range 1]]]]
    }
    set summary [json_object [list \
        stage [json_string $stage] \
        rev_dir [json_string $::rev_dir] \
        corners [json_list [lmap corner $::corners {json_string $corner}]] \
        clock_pins [dict size $all_pins] \
        clocks [json_object $clock_items] \
        bus_minus_core_mean_ns [json_object $difference_items] \
        sram_clock_advance [json_object $advance_items] \
        clock_network_area_um2 [format %.2f $network_total] \
        clock_tree_area_um2 [format %.2f $tree_total] \
        clock_gate_area_um2 [format %.2f $gate_total] \
        hold_cells [json_object [list rule [json_string "instances named $::hold_cell_pattern"] \
            count [dict get $hold count] area_um2 [format %.2f [dict get $hold area]] \
            at_macro_inputs [dict get $hold at_macros]]] \
        groups [json_object $group_items] \
        errors [json_list [lmap item $errors {json_string $item}]]]]
    set json [open $json_name w]
    puts $json $summary
    close $json

    puts [exec cat $file_name]
    return $errors
}

# ----------------------------------------------------------------------
# On its own: the report of one stage database
# ----------------------------------------------------------------------

if {[info exists ::env(CLOCK_REPORT_STAGE)]} {
    source [file dirname [info script]]/common.tcl
    set ::clock_tree_built 1
    set stage $::env(CLOCK_REPORT_STAGE)
    load_stage $stage {slow typ fast}
    stage_parasitics $stage
    file mkdir $rev_dir/reports
    set errors [report_clock_structure $stage $rev_dir/reports/clock_$stage.txt $rev_dir/reports/clock_$stage.json]
    if {[llength $errors]} {
        error "clock report of $stage: [llength $errors] errors, listed in reports/clock_$stage.txt"
    }
}
