#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_steps.sh
# Runs every integration step and counts the results
# ----------------------------------------------------------------------
set -u

STEP_LOGS=build/ci
mkdir -p "$STEP_LOGS"
source "$(dirname "$0")/steps.sh"

# function and lock
step lock          signoff lock
step model         python3 -m pytest -q -p no:cacheprovider model
step targets       python3 -m pytest -q -p no:cacheprovider tests/targets
step em            python3 -m pytest -q -p no:cacheprovider tests/em
step function      signoff run signoff/fumaria_sdc.toml --only "$CI_FUNCTION_CHECKS" --out build/signoff/ci_function -j "$THREADS"

# flow through placement, both revisions
step layout_reva   make layout REV=reva
step layout_revb   make layout REV=revb
step floorplan_reva make check_floorplan REV=reva
step floorplan_revb make check_floorplan REV=revb
step equivalence   make eq_layout REV=reva
step early_reva    make early REV=reva
step early_revb    make early REV=revb

# own checks on the placed netlist and the RTL
step scan_shift    make check_scan REV=reva
step unknowns      make check_xprop
step lag_queues    make check_lag_queues

summary ci
