#!/usr/bin/env bash
# ----------------------------------------------------------------------
# signoff_steps.sh
# Builds both revisions to GDS and signs them off
# ----------------------------------------------------------------------
set -u

passed=0
failed=0
failures=()
mkdir -p build/signoff_steps

step() {
    local name=$1
    shift
    local log=build/signoff_steps/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/      /'
    fi
}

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
done

step unknowns make check_xprop

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
