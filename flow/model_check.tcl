# ----------------------------------------------------------------------
# model_check.tcl
# Port timing of the routed block at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

set top    $::env(TOP)
set corner $::env(MODEL_CORNER)

read_libraries $corner
read_verilog $::env(MODEL_NETLIST)
link_design $top
read_spef $::env(MODEL_SPEF)

set ::clock_tree_built 1
set ::scan_enable_free 0
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Worst path of each port and transition
# ----------------------------------------------------------------------

set records [open $::env(MODEL_OUT) w]

# clock periods and the slew at each clock pin, early and late
set clock_ports {}
foreach clock [all_clocks] {
    set pin [lindex [get_property $clock sources] 0]
    set name [get_full_name $pin]
    lappend clock_ports $name
    puts $records [join [list clock [get_name $clock] $name [get_property $clock period] \
        [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]] \t]
}

# external load of each output, in pF
foreach port [all_outputs] {
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e12}]
    puts $records [join [list load [get_full_name $port] $load] \t]
}

# Worst path of each group for every port, side and transition: the clocks,
# slack, arrival, required time, capture edge, capture latency, clock
# reconvergence credit, library margin, the capture clock's pin and its
# arrival there, the data's first pin and its arrival, and the port's slew.
# Times are in ns, and the arrivals at the clock and data pins include the
# delay of the driving cells.
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    set option [expr {$direction eq "input" ? "from" : "to"}]
    foreach side {max min} {
        foreach transition {rise fall} {
            set ends [sta::find_timing_paths -${transition}_$option $port -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts $records [join [list none $name $direction $side $transition] \t]
            }
            foreach end $ends {
                set kind [expr {[$end is_output_delay] ? "output" : [$end is_check] ? "check" : "other"}]
                set figures [list path $name $direction $side $transition \
                    [get_name [$end startpoint_clock]] [get_name [$end target_clk]] $kind]
                foreach time [list [$end slack] [$end data_arrival_time] [$end data_required_time] \
                                   [$end target_clk_time] [$end target_clk_delay] [$end crpr] [$end margin]] {
                    lappend figures [format %.6f [expr {$time * 1e9}]]
                }
                set clock_start [[$end target_clk_path] start_path]
                set data_start [[$end path] start_path]
                lappend figures [get_full_name [$clock_start pin]] [format %.6f [expr {[$clock_start arrival] * 1e9}]]
                lappend figures [get_full_name [$data_start pin]] [format %.6f [expr {[$data_start arrival] * 1e9}]]
                lappend figures [get_property $port slew_${side}_$transition]
                puts $records [join $figures \t]
            }
        }
    }
}
close $records
