# ----------------------------------------------------------------------
# fumaria_sdc_revb.toml
# Sign-off configuration, revision B
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc_revb.limits.toml", "signoff/fumaria_sdc_common.toml", "signoff/fumaria_sdc_power_revb.toml"]

[vars]
rev = "revb"
