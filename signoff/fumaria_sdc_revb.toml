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
