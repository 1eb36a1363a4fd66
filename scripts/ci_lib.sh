#!/bin/bash
# ==========================================================================
# ci_lib.sh: steps, gates and counts shared by the CI jobs
# ==========================================================================
# Sourced by scripts/ci_flow (revisions A and B) and scripts/ci_grade (the
# 1.25 GHz grade), which run side by side. CI_CORES pins the cores that a
# job's sign-off runs take, so that the two jobs do not oversubscribe the
# machine.

CI_CORES=${CI_CORES:-8}

passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name: passed"
        return 0
    fi
    failed=$((failed + 1))
    echo "--- $name: FAILED"
    return 1
}

# A sign-off run passes unless its verdict is FAIL or ERROR.
signoff_step() {
    local log=$1
    shift
    signoff run -j "$CI_CORES" "$@" > "$log" 2>&1
    local status=$?
    tail -n 25 "$log"
    [ $status -eq 0 ] && ! grep -q '^SIGNOFF \(FAIL\|ERROR\)' "$log"
}

# Negative slack at a stage fails unless signoff/pending lists
# flow/LEVEL/slack. Setup counts at every stage, hold once routed.
slack_gate() {
    local level=$1 stage=$2 summary=build/$1/reports/$2_summary.txt
    [ -f "$summary" ] || { echo "$level: no $stage summary"; return 1; }
    local setup hold
    setup=$(awk '$1 == "setup_wns_ps" {print $2}' "$summary")
    hold=$(awk '$1 == "hold_wns_ps" {print $2}' "$summary")
    echo "$level $stage: setup WNS $setup ps, hold WNS $hold ps"
    [ -n "$setup" ] && [ -n "$hold" ] || { echo "$level: unreadable $stage summary"; return 1; }
    [ "$stage" = 3_place ] && hold=0
    if awk -v s="$setup" -v h="$hold" 'BEGIN {exit !(s < 0 || h < 0)}'; then
        grep -q "^flow/$level/slack" signoff/pending 2>/dev/null
    fi
}

# An own check that fails passes here only if signoff/pending lists its key
# (a miss written down with its figure).
own_check() {
    local key=$1
    shift
    "$@" && return 0
    if grep -q "^$key " signoff/pending 2>/dev/null; then
        echo "$key: fails, listed in signoff/pending"
        return 0
    fi
    return 1
}

# A router violation fails unless signoff/pending lists flow/LEVEL/drc.
drc_gate() {
    local level=$1 report=build/$1/reports/5_route_drc.rpt
    [ -f "$report" ] || { echo "$level: no router report"; return 1; }
    local count
    count=$(grep -c '^violation type' "$report" || true)
    echo "$level: $count router violations"
    [ "$count" -eq 0 ] || grep -q "^flow/$level/drc" signoff/pending 2>/dev/null
}
