#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds both revisions and signs them off
# ----------------------------------------------------------------------
set -u

STEP_LOGS=build/signoff_steps
rm -rf "$STEP_LOGS"
mkdir -p "$STEP_LOGS"
source "$(dirname "$0")/steps.sh"

config_of() {
    case $1 in
        reva) echo signoff/fumaria_sdc.toml ;;
        revb) echo signoff/fumaria_sdc_revb.toml ;;
    esac
}

# own checks of a final layout
base_checks() {
    local rev=$1
    step floorplan_$rev   make check_floorplan_final REV=$rev
    step scan_shift_$rev  make check_scan REV=$rev SCAN_NETLIST=build/$rev/final/fumaria_sdc.v
    step clocks_$rev      make clock_report REV=$rev
    step targets_$rev     make check_targets REV=$rev
    step views_$rev       make check_views REV=$rev
    step model_$rev       make model_check REV=$rev
}

# both revisions, built side by side
step build_reva make all REV=reva &
step build_revb make all REV=revb &
wait
collect build_reva build_revb

# RELEASE=1 applies the release bars, under which an open item fails.
release=()
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

# The stress workload's power and IR runs of both revisions read only the
# final layouts, so they run beside the whole sign-offs.
step em_stress_reva make em_stress REV=reva THREADS=2 &
step em_stress_revb make em_stress REV=revb THREADS=2 &

# One whole sign-off at a time, the own checks of the last one beside it.
# The model check reads the parasitics of its revision's sign-off run.
step signoff_reva signoff run "$(config_of reva)" -j "$THREADS" "${release[@]}"

base_checks reva &
step signoff_revb signoff run "$(config_of revb)" -j "$THREADS" "${release[@]}"
wait
collect floorplan_reva scan_shift_reva clocks_reva targets_reva views_reva model_reva
collect em_stress_reva em_stress_revb

# current density at the workload's currents of each whole sign-off and at
# the stress currents
step em_reva make check_em REV=reva
step em_revb make check_em REV=revb

base_checks revb
step unknowns make check_xprop
step lag_queues make check_lag_queues

summary signoff
