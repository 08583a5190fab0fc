# ----------------------------------------------------------------------
# detail.tcl
# Repair, detailed placement and placed timing
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl

load_stage 6_stitch

set reports $rev_dir/reports
file mkdir $reports

# ----------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/placed_setup_ends.rpt
report_failing_paths -format tsv -file $reports/placed_failing.tsv
report_clock_min_period -include_port_paths > $reports/placed_period.rpt

set summary [open $reports/placed_summary.txt w]
puts $summary "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
close $summary
report_wns -digits 3
report_tns -digits 3
report_design_area

check_routability -report_file $reports/placed_congestion.rpt

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

write_verilog $rev_dir/$::env(TOP)_placed.v
save_stage 7_detail
