#!/bin/bash
# Continuous-integration checks
#
# Each step is a make target. A step that fails is reported and the rest still
# run, so one landing shows every miss at once.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
steps=${CI_STEPS:-"model-test lane-test bench eco-bench g1250-bench-runs c65lp-bench-runs c65st-bench-runs quad-bench-runs quad-st-bench-runs lanes3 idle c65lp-idle c65st-idle quad-idle quad-st-idle regs-status quad-status xcheck flow-ci g1250-flow-ci c65-flow-ci c65lp-flow-ci c65st-flow-ci equiv scan-shift xcheck-netlist early quad-early quad-mid-early quad-st-early"}
passed=0
failed=0
failures=""

for step in $steps; do
    log=build/ci/$step.log
    start=$(date +%s)
    echo "== $step"
    if make --no-print-directory "$step" > "$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures="$failures $step"
        tail -n 25 "$log"
    fi
    echo "$status $step ($(( $(date +%s) - start )) s, log $log)"
done

# Report the outcome
if [ -n "$failures" ]; then
    echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
