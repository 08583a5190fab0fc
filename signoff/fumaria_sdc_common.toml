# ----------------------------------------------------------------------
# fumaria_sdc_common.toml
# Settings shared by both revisions and releases
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fumaria_sdc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fumaria_sdc_shift.sdc"]

# the constraints' data slew limit, held in every mode
[timing]
max_slew_ns = 1.263

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# block share of the static drop; the chip above keeps 1 % of the 3 %
[[goal]]
figure = "ir_drop_pct"
max    = 2.0
