# ----------------------------------------------------------------------
# fumaria_sdc_func.sdc
# Functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# core clock
create_clock -name clk -period 8.695 -waveform {0 4.3475} [get_ports clk]

# bus clock, divided by two outside with rising edges aligned
create_clock -name s_axi_aclk -period 17.39 -waveform {0 8.695} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.26 [get_clocks {clk s_axi_aclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk s_axi_aclk}]

# the two edges may arrive 0.2 ns apart at the pins
set_clock_uncertainty -setup 0.46 -from [get_clocks clk]        -to [get_clocks s_axi_aclk]
set_clock_uncertainty -hold  0.25 -from [get_clocks clk]        -to [get_clocks s_axi_aclk]
set_clock_uncertainty -setup 0.46 -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold  0.25 -from [get_clocks s_axi_aclk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# A flow that inserts scan sets scan_enable_free to 1 and leaves both
# inputs free, so that shift paths are timed and get hold repair.
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
    # scan shift is off in normal operation
    set_case_analysis 0 [get_ports scan_en]
    # test mode is off in normal operation
    set_case_analysis 0 [get_ports test_mode]
} else {
    # scan_en switches only in a scan session, between shift and capture
    # under the 20 MHz scan clock, and the shift mode times its setup and
    # hold there against 20 ns. Its setup at this clock is left untimed; its
    # hold, the same check as in shift, stays timed here and is repaired.
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set clock_ports   [get_ports {clk s_axi_aclk}]

set ingress_ports [get_ports {ingress_valid ingress_data}]
set egress_ports  [get_ports {egress_valid egress_data}]

set bus_inputs    [get_ports {s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                              s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set bus_outputs   [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
                              s_axi_rdata s_axi_rresp s_axi_rvalid irq}]

set core_inputs   [get_ports {rst_n scan_en test_mode scan_in}]
set core_outputs  [get_ports scan_out]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $ingress_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $bus_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $core_inputs

set_load 0.020 $egress_ports
set_load 0.010 $bus_outputs
set_load 0.010 $core_outputs

set_max_fanout 8 [current_design]

# Data slews stay within the slow tables' index point of 1.263 ns, so that
# no delay is read from their last and widest step, which ends at the
# library's 2.507 ns limit. The clock trees are held far below it.
set_max_transition 1.263 [current_design]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers once the tree
# is built, and from the clock port before that.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival s_axi_aclk]

# ingress from the deframer
set_input_delay  {*}$core_clock -max 3.5 $ingress_ports
set_input_delay  {*}$core_clock -min 0.0 $ingress_ports

# egress to the framer, across the die
set_output_delay {*}$core_clock -max 4.3 $egress_ports
set_output_delay {*}$core_clock -min 0.0 $egress_ports

# AXI4-Lite and interrupt
set_input_delay  {*}$bus_clock  -max 9.6 $bus_inputs
set_input_delay  {*}$bus_clock  -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock  -max 9.6 $bus_outputs
set_output_delay {*}$bus_clock  -min 0.0 $bus_outputs

# core reset, scan and test
set_input_delay  {*}$core_clock -max 3.5 $core_inputs
set_input_delay  {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 4.3 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
