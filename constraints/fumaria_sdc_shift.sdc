# ----------------------------------------------------------------------
# fumaria_sdc_shift.sdc
# Scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# 20 MHz scan clock on both clock ports, rising edges aligned
create_clock -name clk        -period 50.0 -waveform {0 25.0} [get_ports clk]
create_clock -name s_axi_aclk -period 50.0 -waveform {0 25.0} [get_ports s_axi_aclk]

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

# test mode is held for the whole scan session
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free: it switches between shift and capture under the scan
# clock, so its paths to the scan flip-flops and the clock gates are timed
# for setup and hold against the 20 ns budget of the core inputs below

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set clock_ports   [get_ports {clk s_axi_aclk}]

set core_inputs   [get_ports {rst_n scan_en test_mode scan_in ingress_valid ingress_data}]
set core_outputs  [get_ports {scan_out egress_valid egress_data}]

set bus_inputs    [get_ports {s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                              s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set bus_outputs   [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready
                              s_axi_rdata s_axi_rresp s_axi_rvalid irq}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $core_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $bus_inputs

set_load 0.020 [get_ports {egress_valid egress_data}]
set_load 0.010 [get_ports scan_out]
set_load 0.010 $bus_outputs

set_max_fanout 8 [current_design]

# Data slews stay within the slow tables' index point of 1.263 ns, so that
# no delay is read from their last and widest step, which ends at the
# library's 2.507 ns limit. The clock trees are held far below it.
set_max_transition 1.263 [current_design]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set bus_clock  [at_mean_arrival s_axi_aclk]

# scan, test, reset and data ports of the core domain
set_input_delay  {*}$core_clock -max 20.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 20.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# AXI4-Lite and interrupt
set_input_delay  {*}$bus_clock  -max 20.0 $bus_inputs
set_input_delay  {*}$bus_clock  -min 0.0  $bus_inputs
set_output_delay {*}$bus_clock  -max 20.0 $bus_outputs
set_output_delay {*}$bus_clock  -min 0.0  $bus_outputs
