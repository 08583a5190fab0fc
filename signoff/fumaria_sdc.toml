# ----------------------------------------------------------------------
# fumaria_sdc.toml
# Sign-off configuration, revision A
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_released.toml", "signoff/fumaria_sdc_power_reva.toml"]
design  = "design.json"

[vars]
rev = "reva"

[files]
synth = "build/synth/fumaria_sdc.v"
def   = "build/$rev/final/fumaria_sdc.def"
gds   = "build/$rev/final/fumaria_sdc.gds"

# Release 1.3's power targets: at most 96 % of release 1.2's power on the
# workload (42.13 mW) and 80 % of its clock network's (9.35 mW), both
# from run k01's baseline.
[[goal]]
figure = "power_mw"
max    = 40.4

[[goal]]
figure = "clock_power_mw"
max    = 7.48
