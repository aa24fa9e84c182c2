#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Runs the landing checks side by side and counts them
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Cores
# ----------------------------------------------------------------------------
# Steps that run at the same time hold at most the machine's 15 cores. The
# sign-off of coverage and mutants sets the time, with four testbench
# compiles of about 12 minutes and then the mutants' runs, so it holds 13.
# The layout lane places the same design on one thread as on seven.
mutants_cores=13
bench_cores=1
layout_cores=1
layout_cpus="$(( $(nproc) - layout_cores ))-$(( $(nproc) - 1 ))"

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# A step writes its output to its own log, and its verdict and time to a
# result file for the summary.
step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    local verdict=FAIL
    echo "==== $name: started"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        verdict=pass
    fi
    local seconds=$(( $(date +%s) - start ))
    echo "$verdict $seconds" > "$log_dir/$name.result"
    echo "==== $name: $verdict ($seconds s)"
}

# PARTIAL is the best verdict of a run that leaves checks out; OPEN means that
# every failure stands in signoff/pending
signoff_verdict() {
    local verdict
    verdict=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1") || return 1
    echo "verdict: $verdict"
    [ "$verdict" = "PARTIAL" ] || [ "$verdict" = "PASS" ] || [ "$verdict" = "OPEN" ]
}

# $1 report, then the command. The report goes first, so that a run that
# never starts leaves none to be read.
signoff_step() {
    local report="$1"
    shift
    rm -f "$report"
    "$@"
    signoff_verdict "$report"
}

# Sign-off on sources: lock, design description and testbench
signoff_bench() {
    signoff_step build/signoff/pcmrx.sources.bench/report.json \
        make --no-print-directory signoff-sources-bench SOURCES_CORES=$bench_cores
}

# Sign-off on sources: coverage and mutants
signoff_mutants() {
    signoff_step build/signoff/pcmrx.sources.mutants/report.json \
        make --no-print-directory signoff-sources-mutants SOURCES_CORES=$mutants_cores
}

# Early sign-off of the placed design: constraints in every mode and corner
signoff_early() {
    signoff_step build/signoff/pcmrx.early/report.json make --no-print-directory early
}

# Synthesis, placement and the checks that read them, one after another. The
# lane is held to its own CPUs, because the early sign-off has no core setting
# and takes as many cores as the CPUs that it may use.
layout_lane() {
    taskset -cp "$layout_cpus" "$BASHPID" > /dev/null || return 1
    step model-tests        make --no-print-directory model-test
    step topmetal2-deck     make --no-print-directory deck-test
    step synthesis          make --no-print-directory synth SYNTH_THREADS=$layout_cores
    step placement          make --no-print-directory place PNR_THREADS=$layout_cores
    step floorplan-targets  make --no-print-directory pnr-check
    step scan-shift         make --no-print-directory check-scan CHECK_THREADS=$layout_cores
    step reset-outputs      make --no-print-directory check-reset CHECK_THREADS=$layout_cores
    step equivalence        make --no-print-directory equiv-placed SYNTH_THREADS=$layout_cores
    step early-signoff      signoff_early
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
start=$(date +%s)
step sources-mutants signoff_mutants &
step sources-bench signoff_bench &
layout_lane &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
steps=(model-tests topmetal2-deck sources-bench sources-mutants synthesis placement floorplan-targets
       scan-shift reset-outputs equivalence early-signoff)
passed=0
failed=0

echo
printf '%-20s %-8s %8s\n' step verdict seconds
for name in "${steps[@]}"; do
    verdict=FAIL
    seconds=-
    if [ -s "$log_dir/$name.result" ]; then
        read -r verdict seconds < "$log_dir/$name.result"
    fi
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-20s %-8s %8s\n' "$name" "$verdict" "$seconds"
done
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - start )) s, logs in $log_dir"
[ "$failed" -eq 0 ]
