# ----------------------------------------------------------------------
# fumaria_sdc_common.toml
# Implementation settings shared by both revisions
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
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "test_mode"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted in layout; the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "shift needs only scan_en at the clock gates and scan flip-flops; the port is held with scan_en by the chip's test controller and has no function inside the block"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# block share of the static drop; the chip above keeps 1 % of the 3 %
[[goal]]
figure = "ir_drop_pct"
max    = 2.0
