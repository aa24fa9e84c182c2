#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the landing checks and counts them
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "==== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# Sign-off on sources: lock, design description, testbench, coverage, mutants
signoff_sources() {
    make --no-print-directory signoff-sources | tail -40
    signoff_verdict build/signoff/pcmrx.sources/report.json
}

# Early sign-off of the placed design: constraints in every mode and corner
signoff_early() {
    make --no-print-directory early | tail -40
    signoff_verdict build/signoff/pcmrx.early/report.json
}

# PARTIAL is the best verdict of a run that leaves checks out; OPEN means that
# every failure stands in signoff/pending
signoff_verdict() {
    local verdict
    verdict=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1") || return 1
    echo "verdict: $verdict"
    [ "$verdict" = "PARTIAL" ] || [ "$verdict" = "PASS" ] || [ "$verdict" = "OPEN" ]
}

step "model tests"          make --no-print-directory model-test
step "sign-off sources"     signoff_sources
step "synthesis"            make --no-print-directory synth
step "layout to placement"  make --no-print-directory place
step "floorplan targets"    make --no-print-directory pnr-check
step "scan shift"           make --no-print-directory check-scan
step "reset outputs"        make --no-print-directory check-reset
step "equivalence"          make --no-print-directory equiv-placed
step "early sign-off"       signoff_early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
