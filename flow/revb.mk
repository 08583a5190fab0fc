# ----------------------------------------------------------------------
# revb.mk
# Layout settings of revision B
# ----------------------------------------------------------------------

include flow/reva.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Revision A less a full-width south strip of 21 rows (79.38 um), the
# fewest whole rows that remove 9 % of the area that macros and halos
# leave free (147,354 um2 of 1,637,266). Pins and macros keep their places
# measured from the north-west corner.
DIE_HEIGHT         = 1254.96

# revision whose pins these must match
PIN_REFERENCE      = reva

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

UTILIZATION_TARGET = 56.0
# the high end accepted for die cost, spare cells counted
UTILIZATION_CEILING = 56.0

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

SIGNOFF_CONFIG     = signoff/fumaria_sdc_revb.toml
