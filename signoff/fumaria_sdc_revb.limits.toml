# ----------------------------------------------------------------------
# fumaria_sdc_revb.limits.toml
# Specification limits, revision B
# ----------------------------------------------------------------------

kind           = "block"
kit            = "ihp-sg13g2"
cells          = 64000
related_clocks = [["clk", "s_axi_aclk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "s_axi_aclk"
modes          = ["func"]
period_ns      = 17.39
uncertainty_ns = [0.05, 0.26]

# scan shift at 20 MHz on both clock ports
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.26]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

[[timing.port]]
name   = ["clk", "s_axi_aclk"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# deframer, adjacent
[[timing.port]]
name     = "ingress_*"
modes    = ["func"]
input_ns = [0.0, 3.5]
driver   = "sg13g2_buf_2"

# framer, across the die
[[timing.port]]
name      = "egress_*"
modes     = ["func"]
output_ns = [0.0, 4.3]
load_ff   = 20.0

# bus and interrupt, against the 17.39 ns bus clock
[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

# reset and scan ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_2"
load_ff   = 10.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# 42,000 cycles an estimate at 24 lanes, scaled inversely with the lanes
[[goal]]
figure = "estimate_lane_cycles"
value  = "bench_estimate_cycles * bench_lanes"
max    = 1008000

# ingress to egress, apart from the programmed offset
[[goal]]
figure = "bench_latency_cycles"
max    = 6

# revision A's outline less a full-width south strip of 9 % of its
# free area (2,488,918 - 0.09 x 1,637,266 um2), the room that the
# downlink block needs, so the strip may be larger but not smaller
[[goal]]
figure = "die_area_um2"
max    = 2341600
