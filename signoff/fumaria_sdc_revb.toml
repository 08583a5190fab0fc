# ----------------------------------------------------------------------
# fumaria_sdc_revb.toml
# Sign-off configuration, revision B
# ----------------------------------------------------------------------

include = ["signoff/fumaria_sdc_revb.limits.toml", "signoff/fumaria_sdc_common.toml"]

[vars]
rev = "revb"
