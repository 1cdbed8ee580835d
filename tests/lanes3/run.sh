#!/bin/bash
# Three-lane testbench runs
#
# The bench cannot override parameters, so this builds it against a copy of
# the RTL whose top defaults to LANES = 3. SIM_BUILD and SIM_RUN name the
# simulator commands. Both are called from the repository root, as
#   $SIM_BUILD FILE_LIST WORK_DIR
#   $SIM_RUN FILE_LIST WORK_DIR PLUSARGS...

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$root/build/lanes3
runs="workload iters"
passed=0
failed=0

if [ -z "${SIM_BUILD:-}" ] || [ -z "${SIM_RUN:-}" ]; then
    echo "SIM_BUILD and SIM_RUN must name the simulator commands"
    echo "0 passed, 2 failed"
    exit 1
fi

# Copy the RTL and set the lane count of the top
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
sed -i -E 's/^([[:space:]]*parameter[[:space:]]+(integer[[:space:]]+)?LANES[[:space:]]*=[[:space:]]*)4\b/\13/' \
    "$work/rtl/galingale_det.v"
if ! grep -Eq '^[[:space:]]*parameter[[:space:]]+(integer[[:space:]]+)?LANES[[:space:]]*=[[:space:]]*3\b' \
        "$work/rtl/galingale_det.v"; then
    echo "no LANES = 4 default found in rtl/galingale_det.v"
    echo "0 passed, 2 failed"
    exit 1
fi
echo "LANES set to 3 in $work/rtl/galingale_det.v"

# List the sources
ls "$work"/rtl/*.v "$root"/sim/*.v > "$work/files.f"
echo "$root/tb/galingale_tb.sv" >> "$work/files.f"

# Build the bench
echo "building the bench"
if ! $SIM_BUILD "$work/files.f" "$work" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    echo "build failed, see $work/build.log"
    echo "0 passed, 2 failed"
    exit 1
fi

# Run each case and judge it by its verdict line
for run in $runs; do
    echo "run $run"
    log=$work/$run.log
    $SIM_RUN "$work/files.f" "$work" "+test=$run" "+period_ns=0.941" > "$log" 2>&1
    code=$?
    grep -E '^FIGURE |segment checked|ERROR' "$log" | head -n 12
    if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "run $run passed"
        passed=$((passed + 1))
    else
        echo "run $run failed (exit $code), see $log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
