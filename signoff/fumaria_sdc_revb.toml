# ----------------------------------------------------------------------
# fumaria_sdc_revb.toml
# Sign-off configuration, revision B
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc_revb.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "signoff/fumaria_sdc_power_revb.toml"]
design  = "design.json"

[vars]
rev = "revb"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

# Release 1.3's power targets: at most 96 % of release 1.2's power on the
# workload (40.78 mW) and 80 % of its clock network's (8.46 mW), both
# from run k01's baseline.
[[goal]]
figure = "power_mw"
max    = 39.1

[[goal]]
figure = "clock_power_mw"
max    = 6.77
