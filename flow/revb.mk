# ----------------------------------------------------------------------
# revb.mk
# Layout settings of revision B
# ----------------------------------------------------------------------

include flow/reva.mk

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Revision A less a full-width south strip of 22 rows (83.16 um), about 9 %
# of the area that macros and halos leave free. Pins and macros keep their
# places measured from the north-west corner.
DIE_HEIGHT         = 1281.42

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
