# ----------------------------------------------------------------------
# steps.sh
# Step runner shared by the CI and sign-off scripts
# ----------------------------------------------------------------------

passed=0
failed=0
failures=()

# step NAME COMMAND...: runs COMMAND with its output in $STEP_LOGS/NAME.log
step() {
    local name=$1
    shift
    local log=$STEP_LOGS/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo pass >"$STEP_LOGS/$name.status"
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo fail >"$STEP_LOGS/$name.status"
        echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
        tail -n 40 "$log" | sed 's/^/      /'
    fi
}

# collect NAME...: counts steps that ran in the background, after a wait;
# a step that left no status failed
collect() {
    local name
    for name in "$@"; do
        if [ "$(cat "$STEP_LOGS/$name.status" 2>/dev/null)" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done
}

# summary LABEL: prints the failed steps and the closing count
summary() {
    echo
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "$1: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}
