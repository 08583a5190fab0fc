#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds both revisions and their metal-only change, and signs them off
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

eco_config_of() {
    case $1 in
        reva) echo signoff/fumaria_sdc_eco.toml ;;
        revb) echo signoff/fumaria_sdc_revb_eco.toml ;;
    esac
}

# own checks of a release 1.1 layout
base_checks() {
    local rev=$1
    step floorplan_$rev   make check_floorplan_final REV=$rev
    step scan_shift_$rev  make check_scan REV=$rev SCAN_NETLIST=build/$rev/final/fumaria_sdc.v
    step clocks_$rev      make clock_report REV=$rev
    step views_$rev       make check_views REV=$rev
    step model_$rev       make model_check REV=$rev
}

# own checks of a changed layout; revision B's pins are held to A's
eco_checks() {
    local rev=$1
    local reference=
    [ "$rev" = revb ] && reference=PIN_REFERENCE=eco/reva
    step scan_idle_$rev   make check_scan REV=$rev SCAN_NETLIST=build/eco/$rev/final/fumaria_sdc.v SCAN_MACRO_IDLE=1
    step views_eco_$rev   make check_views REV=$rev REV_DIR=build/eco/$rev $reference
    step spares_$rev      make eco_spares REV=$rev
    step picture_$rev     make change_picture REV=$rev
}

# release 1.1's layouts, built side by side, each held to its digest
step build_reva make all REV=reva &
step build_revb make all REV=revb &
wait
collect build_reva build_revb
for rev in reva revb; do
    step digest_$rev python3 scripts/layout_digest.py check --digests eco/release_1.1.digests --rev $rev \
        --def build/$rev/final/fumaria_sdc.def --gds build/$rev/final/fumaria_sdc.gds
done

# the metal-only change of each revision, made while the first sign-off runs
( step eco_reva make metal_eco REV=reva; step eco_revb make metal_eco REV=revb ) &
step signoff_reva signoff run "$(config_of reva)" -j "$THREADS"
wait
collect eco_reva eco_revb

# one whole sign-off at a time, the own checks of the last one beside it
base_checks reva &
step signoff_revb signoff run "$(config_of revb)" -j "$THREADS"
wait
collect floorplan_reva scan_shift_reva clocks_reva views_reva model_reva

( base_checks revb; eco_checks reva; eco_checks revb ) &
step signoff_eco_reva signoff run "$(eco_config_of reva)" -j "$THREADS"
wait
collect floorplan_revb scan_shift_revb clocks_revb views_revb model_revb \
        scan_idle_reva views_eco_reva spares_reva picture_reva \
        scan_idle_revb views_eco_revb spares_revb picture_revb

# The changed database is the change stage's: -o keeps make from building
# the base layout into the change's folder by the layout rules.
step model_eco_reva make -o build/eco/reva/12_final.odb model_check REV=reva REV_DIR=build/eco/reva SIGNOFF_CONFIG="$(eco_config_of reva)" &
step signoff_eco_revb signoff run "$(eco_config_of revb)" -j "$THREADS"
wait
collect model_eco_reva
step model_eco_revb make -o build/eco/revb/12_final.odb model_check REV=revb REV_DIR=build/eco/revb SIGNOFF_CONFIG="$(eco_config_of revb)"

step unknowns make check_xprop
step lag_queues make check_lag_queues
step eco_mutants make check_eco_mutants

summary signoff
