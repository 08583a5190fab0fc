#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds both revisions to GDS and signs them off
# ----------------------------------------------------------------------
set -u

STEP_LOGS=build/signoff_steps
mkdir -p "$STEP_LOGS"
source "$(dirname "$0")/steps.sh"

for rev in reva revb; do
    config=signoff/fumaria_sdc.toml
    [ "$rev" = revb ] && config=signoff/fumaria_sdc_revb.toml

    # build to GDS and hand-off views
    step build_$rev       make all REV=$rev

    # the sign-off command, one whole run at a time
    step signoff_$rev     signoff run "$config" -j "$THREADS"

    # own checks on the routed design
    step floorplan_$rev   make check_floorplan_final REV=$rev
    step scan_shift_$rev  make check_scan REV=$rev SCAN_NETLIST=build/$rev/final/fumaria_sdc.v
    step clocks_$rev      make clock_report REV=$rev

    # hand-off views read back, and the timing models against sign-off
    step views_$rev       make check_views REV=$rev
    step model_$rev       make model_check REV=$rev
done

step unknowns make check_xprop
step lag_queues make check_lag_queues

summary signoff
