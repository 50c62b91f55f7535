#!/bin/bash
# ============================================================================
# scan_enable_pulse.sh
# Functional run with scan_en raised once, which must fail
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

# The bench that `make bench` built for the block
bench=${1:-build/signoff/pce.bench}/bench/obj/bench
log=${PULSE_LOG:-build/scan_shift/scan_enable_pulse.log}
pulse=3000

if [ ! -x "$bench" ]; then
  echo "PULSE CHECK FAIL: $bench not found, run make bench first"
  exit 1
fi
mkdir -p "$(dirname "$log")"

# Cycle 3000 of the workload run is in the all-hit phase, with every lane busy.
"$bench" +test=workload +scan_pulse=$pulse +period_ns=0.889 > "$log" 2>&1
status=$?
grep -E 'functional_mode|^BENCH' "$log"

if [ "$status" -ne 0 ] && grep -qE 'Assertion failed in [^:]*functional_mode' "$log" \
   && ! grep -qx 'BENCH PASS' "$log"; then
  echo "PULSE CHECK PASS: the run with scan_en raised in cycle $pulse failed (exit $status)"
  exit 0
fi
echo "PULSE CHECK FAIL: the run with scan_en raised in cycle $pulse did not fail (exit $status)"
exit 1
