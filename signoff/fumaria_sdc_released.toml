# ----------------------------------------------------------------------
# fumaria_sdc_released.toml
# Macros and scan ports of the released RTL
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The bench's models of the kit's SRAMs count the cycles in which a macro
# is enabled, so that the bench can see from its ports whether test_mode
# holds every macro idle.
[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/fsdc_macro_activity.svh", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/fsdc_macro_activity.svh", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# test_mode holds the SRAMs idle, so equivalence and the bench see both of
# its values.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted in layout; the RTL ties scan_out low"
