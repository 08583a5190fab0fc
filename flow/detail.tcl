# ----------------------------------------------------------------------
# detail.tcl
# Repair, detailed placement and placed timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 6_spares

set reports $rev_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $::env(SRAM_CLOCK_MARGIN)

detailed_placement

# Legalizing can move a repair buffer far from a full delay channel, so the
# paths that it then breaks are repaired again on the legal placement.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $::env(SRAM_CLOCK_MARGIN)
detailed_placement

improve_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

# functional mode holds scan_en and test_mode low, as sign-off does
proc report_placed_timing {name} {
    set reports $::rev_dir/reports
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $reports/placed_${name}_setup.rpt
    report_checks -path_delay max -format end -group_path_count 200 > $reports/placed_${name}_ends.rpt
    report_failing_paths -format tsv -file $reports/placed_${name}_failing.tsv
    report_clock_min_period -include_port_paths > $reports/placed_${name}_period.rpt
    set summary [open $reports/placed_${name}_summary.txt w]
    puts $summary "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
    puts $summary "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
    close $summary
    puts "$name: [exec cat $reports/placed_${name}_summary.txt]"
}

report_placed_timing scan_free
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_placed_timing func
unset_case_analysis [get_ports {scan_en test_mode}]

report_design_area

check_routability -report_file $reports/placed_congestion.rpt

# static drop, fed only at the chip's strap crossings listed by the grid stage
set_power_activity -global -activity 0.2
report_power > $reports/placed_power.rpt
foreach net_name {VDD VSS} {
    set sources [open $reports/sources_$net_name.txt w]
    set feeds [open $rev_dir/grid/feeds.txt]
    foreach line [split [read $feeds] \n] {
        if {[lindex $line 0] eq $net_name} {
            puts $sources "[lindex $line 1], [lindex $line 2], $::env(STRAP_TM1_WIDTH), [expr {$net_name eq "VDD" ? 1.08 : 0.0}]"
        }
    }
    close $feeds
    close $sources
    analyze_power_grid -net $net_name -vsrc $reports/sources_$net_name.txt
}

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

write_verilog $rev_dir/$::env(TOP)_placed.v
save_stage 7_detail
