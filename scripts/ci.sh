#!/bin/bash
# Runs every CI step, even after a failure, and ends with the plain count line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "   passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 25 "$log" | sed 's/^/   | /'
    fi
}

# Expect a command to fail, and to print a given line when it does.
step_fails() {
    local name=$1
    local says=$2
    shift 2
    local log=build/ci/$name.log
    echo "== $name (must fail): $*"
    if "$@" >"$log" 2>&1; then
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED: the bad input passed"
    elif grep -q -- "$says" "$log"; then
        passed=$((passed + 1))
        echo "   passed: failed as expected"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "   FAILED: no '$says' in $log"
        tail -n 15 "$log" | sed 's/^/   | /'
    fi
}

rm -f build/ci/partition.result

# PARTITION FLOW
# The partition's flow runs in the background, seven threads, beside the
# function checks and the top's synthesis.
(
    passed=0
    failed=0
    failures=""
    step place_parse_engine make place-parse_engine-ci THREADS=7
    step early_parse_engine make early-parse_engine
    step floorplan_parse_engine make check-floorplan-parse_engine
    # The target itself inverts the check, so it succeeds only when the bad floorplan fails.
    step floorplan_bad_input make check-floorplan-bad
    # The SLVT cap is judged on the final databases (make vt-share-final and vt-share-b0 in make
    # signoff). This placement has had no timing repair, and synthesis alone gives the partition
    # 32.5% SLVT on the RTL of 0549588 (21.4% once the flow has run), so CI prints the share here and
    # fails only when the check gives no reading.
    step vt_share_parse_engine bash -c "make vt-share-parse_engine VT_STAGE=gplace_ci > build/ci/vt_share_reading.txt 2>&1; \
        grep '^VT SHARE' build/ci/vt_share_reading.txt; grep -q '^VT SHARE \(PASS\|FAIL\): parse_engine: SLVT' build/ci/vt_share_reading.txt"
    # The target inverts the check too.
    step vt_share_bad_input make vt-share-bad VT_STAGE=gplace_ci
    echo "$passed $failed$failures" > build/ci/partition.result
) > build/ci/partition.out 2>&1 &
partition_job=$!

# FUNCTION: the bench, its coverage of the RTL (90% of lines and branches) and the mutants
step bench_coverage_mutants signoff run signoff/mpp_top.toml --only lock,design,bench,coverage,mutants -j 7 --out build/signoff/ci_bench

# RESET CHECK
step xcheck scripts/xcheck.sh
step_fails xcheck_bad_input "samples with X or Z" scripts/xcheck.sh --case tests/cases/xcheck_unreset.sv

# SCAN DATA PATHS: the proof script on its small cases, one of which must fail
step scan_data_paths_cases make scan-data-paths-cases

# TOP SYNTHESIS
step synth_mpp_top make synth-mpp_top-ci THREADS=7
step early_mpp_top make early-mpp_top

wait $partition_job
cat build/ci/partition.out
if [ -f build/ci/partition.result ]; then
    read -r partition_passed partition_failed partition_failures < build/ci/partition.result
    passed=$((passed + partition_passed))
    failed=$((failed + partition_failed))
    failures="$failures ${partition_failures:-}"
else
    failed=$((failed + 1))
    failures="$failures partition_flow"
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
