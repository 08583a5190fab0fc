# ----------------------------------------------------------------------
# common.tcl
# Libraries, constraints and stage database helpers
# ----------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(SRAM_DIR)
set rev_dir      $::env(REV_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

proc read_libraries {} {
    read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $::env(SRAM_MACROS) {
        read_liberty $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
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
    source $::platform_dir/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# ----------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------

proc load_stage {name} {
    read_libraries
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
    if {$::env(SRAM_CLOCK_ADVANCE) < 0 || $::env(SRAM_CLOCK_ADVANCE) > 0.4} {
        error "SRAM_CLOCK_ADVANCE must lie between 0 and 0.4 ns"
    }
    return $pins
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}
