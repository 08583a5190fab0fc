# ----------------------------------------------------------------------
# fumaria_sdc_released.toml
# Macros and scan ports of the released RTL
# ----------------------------------------------------------------------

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
names  = ["test_mode"]
reason = "shift needs only scan_en at the clock gates and scan flip-flops; the port is held with scan_en by the chip's test controller and has no function inside the block"
