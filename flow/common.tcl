# ----------------------------------------------------------------------
# common.tcl
# Libraries, constraints and stage database helpers
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set rev_dir      $::env(REV_DIR)

set_thread_count $::env(THREADS)
source $::env(LAYOUT_HOOKS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# kit library of each corner, cells and SRAMs
set library_corners {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C}
    typ  {cells typ_1p20V_25C   sram typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

# The slow corner alone up to placement; the stages from the clock tree on
# load the slow and the fast corner, so that hold is repaired at both.
proc read_libraries {{corners slow}} {
    set ::corners $corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        set names [dict get $::library_corners $corner]
        read_liberty {*}$option $::platform_dir/lib/sg13g2_stdcell_[dict get $names cells].lib
        foreach macro $::env(SRAM_MACROS) {
            read_liberty {*}$option $::sram_dir/lib/${macro}_[dict get $names sram].lib
        }
    }
}

proc read_physical_libraries {} {
    read_lef $::platform_dir/lef/sg13g2_tech.lef
    read_lef $::platform_dir/lef/sg13g2_stdcell.lef
    foreach macro $::env(SRAM_MACROS) {
        read_lef $::sram_dir/lef/$macro.lef
    }
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Scan is inserted by the flow, so scan_en and test_mode stay free and the
# shift paths are timed and repaired with the functional ones.
proc read_constraints {} {
    set ::scan_enable_free 1
    read_sdc $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc load_stage {name {corners slow}} {
    read_libraries $corners
    read_db $::rev_dir/$name.odb
    read_constraints
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
}

proc save_stage {name} {
    write_db $::rev_dir/$name.odb
    write_def $::rev_dir/$name.def
}

# clock pins of the SRAMs, found by master, for the clock stage's early skew
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [lsearch -exact $::env(SRAM_MACROS) [$master getName]] >= 0} {
            lappend pins [$inst findITerm A_CLK]
        }
    }
    if {$::env(SRAM_CLOCK_ADVANCE) < 0 || $::env(SRAM_CLOCK_ADVANCE) > $::env(SRAM_CLOCK_LIMIT)} {
        error "SRAM_CLOCK_ADVANCE must lie between 0 and $::env(SRAM_CLOCK_LIMIT) ns"
    }
    return $pins
}

# clock gate cells of the kit, left out of the clock tree's sinks
set clock_gate_pattern {^sg13g2_s?lgcp_}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------
# Parasitics and timing summaries
# ----------------------------------------------------------------------

# Extraction of a routed stage into NAME.spef beside its database, at
# nominal RC, with copies at maximum and minimum RC. The database is
# written before this, as the extraction drops the router's patches.
proc extract_stage_parasitics {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::rev_dir/$name.spef
    write_corner_parasitics $::rev_dir/$name.spef $::rev_dir/$name
    read_corner_parasitics $name
}

# The kit calibrates its rules at nominal only. Its uncalibrated minimum
# and maximum rules put capacitance about 12 % below and above nominal, so
# the corners take the nominal extraction with its capacitance unit scaled
# by RC_SPREAD and the resistance kept, as sign-off builds its corners.
# Writes PREFIX_max.spef and PREFIX_min.spef.
proc write_corner_parasitics {nominal prefix} {
    set source [open $nominal]
    set text [read $source]
    close $source
    foreach extreme {max min} spread $::env(RC_SPREAD) {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $spread PF" scaled]} {
            error "$nominal has no capacitance unit of 1 PF"
        }
        set copy [open ${prefix}_$extreme.spef w]
        puts -nonewline $copy $scaled
        close $copy
    }
}

# maximum RC at the slow corner, minimum at the fast one, nominal at the
# typical one
proc read_corner_parasitics {name} {
    set extremes {slow max fast min typ {}}
    if {[llength $::corners] == 1} {
        set extreme [dict get $extremes [lindex $::corners 0]]
        read_spef $::rev_dir/$name[expr {$extreme eq "" ? "" : "_$extreme"}].spef
        return
    }
    foreach corner $::corners {
        set extreme [dict get $extremes $corner]
        read_spef -corner $corner $::rev_dir/$name[expr {$extreme eq "" ? "" : "_$extreme"}].spef
    }
}

# a stage's own extraction once its nets are routed in detail, else
# estimates from the global routes, else from the placement
proc stage_parasitics {name} {
    set routed 0
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
        if {[llength [$net getGuides]]} {
            set guided 1
        }
    }
    if {$routed && [file exists $::rev_dir/${name}_max.spef]} {
        read_corner_parasitics $name
    } elseif {$routed} {
        error "$name is routed but has no extraction ${name}_max.spef"
    } elseif {$guided} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Setup and hold at each corner into reports/NAME_timing.txt, with the
# worst paths beside it; returns {corner {wns tns hold_wns hold_tns}}.
proc report_corner_timing {name} {
    set reports $::rev_dir/reports
    file mkdir $reports
    set figures {}
    set summary [open $reports/${name}_timing.txt w]
    puts $summary [format "%-5s %9s %9s %9s %9s" corner wns_ns tns_ns hold_ns hold_tns]
    foreach corner $::corners {
        set values [list \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
        dict set figures $corner $values
        puts $summary [format "%-5s %9.3f %9.3f %9.3f %9.3f" $corner {*}$values]
        report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 3 > $reports/${name}_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew capacitance fanout} -digits 3 > $reports/${name}_hold_$corner.rpt
    }
    close $summary
    puts "$name timing:\n[exec cat $reports/${name}_timing.txt]"
    return $figures
}

# slew, capacitance and fanout limits that fail
proc report_limit_violations {name} {
    set reports $::rev_dir/reports
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.rpt
    set count 0
    set report [open $reports/${name}_limits.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {\(VIOLATED\)|VIOLATED$} $line]} {
            incr count
        }
    }
    close $report
    puts "$name: $count slew, capacitance or fanout violations"
    return $count
}
