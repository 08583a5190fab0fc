# ----------------------------------------------------------------------
# synth.tcl
# Block synthesis to IHP SG13G2 cells
# ----------------------------------------------------------------------

set top    $env(SYNTH_TOP)
set out    $env(SYNTH_DIR)
set sdc    $env(SYNTH_SDC)
set kit    $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

file mkdir $out
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# the standard cells give the units, so the macros come last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Pad cells, the kit's barred cells and the flow's second reset flop never
# appear. Latches, three-state and delay cells have no place in this logic,
# and scan flip-flops are put in by the layout's scan insertion alone.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdfbbp_1 sg13g2_dfrbp_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# Registers keep their names and polarity, so that the equivalence checks
# pair them with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n s_axi_aresetn}

set parameters {}
if {$env(SYNTH_LANES) ne ""} {
    lappend parameters -parameter LANES=$env(SYNTH_LANES)
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Cells are timed 5 % later than the constraints ask, so that layout starts
# with a margin on paths that synthesis would otherwise fill to the clock.
set_timing_derate -late 1.10 -cell_delay

# The clock gates are instantiated cells. Those whose enable is constant
# in some build would be dropped, so every one is held.
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *.u_cell]
puts "clock gates held: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# The revision code's tie cells stay, the unused one of each bit too, so
# that a later revision can move the join in metal. Their outputs are kept
# as nets, or the read logic would fold the code in as a constant.
set ties [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*" *.u_revision.*]
puts "revision tie cells held: [llength $ties]"
if {[llength $ties] != 16} {
    error "expected 16 revision tie cells, found [llength $ties]"
}
set_dont_touch $ties

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

report_results                      >  $out/$top.rpt
report_cell_usage -flat             >> $out/$top.rpt
report_wns                          >> $out/$top.rpt
report_tns                          >> $out/$top.rpt
report_checks -path_count 10        >> $out/$top.rpt
report_estimate -path_count 4       >> $out/$top.rpt
report_check_types -max_fanout -violators >> $out/$top.rpt
report_self_check                   >> $out/$top.rpt
