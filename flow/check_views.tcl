# ----------------------------------------------------------------------
# check_views.tcl
# Reads hand-off views back for their check
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top     $::env(TOP)
set records [open $::env(CHECK_OUT) w]

proc record {args} {
    puts $::records [join $args \t]
}

switch $::env(CHECK_STEP) {
    design {
        # ----------------------------------------------------------------
        # Netlist, parasitics and constraints
        # ----------------------------------------------------------------

        read_libraries $::env(CHECK_CORNER)
        read_verilog $::env(CHECK_NETLIST)
        link_design $top
        foreach port [get_ports *] {
            set name [get_full_name $port]
            set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
            record port $name [get_property $port direction] $loads
        }

        if {$::env(CHECK_SPEF) ne ""} {
            read_spef $::env(CHECK_SPEF)
            with_output_to_variable report { report_parasitic_annotation -report_unannotated }
            set kind ""
            foreach line [split $report \n] {
                if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
                    record annotation $kind $count
                } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
                    record driver $kind $name
                    set pin [get_pins -quiet $name]
                    if {[llength $pin]} {
                        set net [get_nets -quiet -of_objects $pin]
                        set loads [expr {[llength $net] ? max(0, [llength [get_pins -quiet -of_objects $net]] - 1) : 0}]
                        record pin_loads $name $loads
                    }
                } elseif {[string trim $line] ne ""} {
                    record unparsed $line
                }
            }
        }

        if {$::env(CHECK_SDC) ne ""} {
            set ::clock_tree_built 1
            read_sdc $::env(CHECK_SDC)
            record constraints [llength [all_clocks]] [format %.3f [worst_slack -max]] [format %.3f [worst_slack -min]]
        }
    }

    models {
        # ----------------------------------------------------------------
        # Timing models
        # ----------------------------------------------------------------

        set known {}
        foreach path $::env(CHECK_LIBERTY) {
            read_liberty $path
            foreach library [get_libs *] {
                set name [get_name $library]
                if {$name in $known} continue
                lappend known $name
                record library $path $name
                foreach pin [get_lib_pins -quiet $name/$top/*] {
                    record lib_pin $path [get_name $pin] [get_property $pin direction]
                }
            }
        }
    }

    lef {
        # ----------------------------------------------------------------
        # Abstract
        # ----------------------------------------------------------------

        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $::env(CHECK_LEF)
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "$::env(CHECK_LEF) holds no macro $top"
        }
        set microns [[ord::get_db_tech] getDbUnitsPerMicron]
        record size [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    record lef_pin [$term getName] [$term getIoType] [$term getSigType] \
                        [[$box getTechLayer] getName] \
                        [expr {[$box xMin] / double($microns)}] [expr {[$box yMin] / double($microns)}] \
                        [expr {[$box xMax] / double($microns)}] [expr {[$box yMax] / double($microns)}]
                }
            }
        }
    }

    default {
        error "unknown step $::env(CHECK_STEP)"
    }
}

record done $::env(CHECK_STEP)
close $records
