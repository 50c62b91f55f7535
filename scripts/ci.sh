#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

# Function
step function_pce signoff run signoff/pce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci.pce.function
step function_lane signoff run signoff/pce_lane.toml --only lock,design,bench,coverage --out build/signoff/ci.pce_lane.function

step xcheck make xcheck
step budgets make check-budgets

# Lane flow through global placement, placement checks and floorplan check
step lane_place_checks make ci-lane
step lane_scan_shift scripts/scan_shift.sh pce_lane build/pce_lane/4_3_legal.odb

# Constraints and taps before routing
step early_lane signoff run signoff/pce_lane.toml --early build/pce_lane/4_3_legal.odb --out build/signoff/ci.pce_lane.early
step pce_synth make pce-synth LANE_VIEW_DIR=build/pce_lane/views_place LANE_VIEW_TARGET=pce_lane-views
step early_pce signoff run signoff/pce.toml --early build/pce/1_synth.v -D lane_views=views_place --out build/signoff/ci.pce.early

if ((failed > 0)); then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
