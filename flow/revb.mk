# ----------------------------------------------------------------------
# revb.mk
# Layout settings of revision B
# ----------------------------------------------------------------------

include flow/reva.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Revision A less a full-width south strip of 20 rows (75.60 um), 8.6 % of
# the area that macros and halos leave free. Whole row pairs of 8.6 % and
# 9.4 % lie equally near the wanted 9 %, and the smaller one keeps the
# utilization under 56 %. Pins and macros keep their places measured from
# the north-west corner.
DIE_HEIGHT         = 1258.74

# revision whose pins these must match
PIN_REFERENCE      = reva

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

UTILIZATION_TARGET = 56.0

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG     = signoff/fumaria_sdc_revb.toml
