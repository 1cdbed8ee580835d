#!/bin/bash
# Status crossing across a core reset

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=${REGS_BUILD:-$root/build/regs_status}
rtl=${RTL_DIR:-$root/rtl}
export SIM_TOP=regs_status_tb

fail() {
    echo "regs status: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Both are called from the repository root with a file list and the work folder
if [ -z "${SIM_BUILD:-}" ] || [ -z "${SIM_RUN:-}" ]; then
    fail "SIM_BUILD and SIM_RUN must name the simulator commands"
fi
mkdir -p "$work" || fail "cannot make $work"

# List the bench first, so that its time unit also covers the RTL
filelist=$work/files.f
{
    if [ "${REGS_CHECK_RETAKE:-0}" = 1 ]; then
        echo "+define+CHECK_RETAKE"
    fi
    echo "$here/regs_status_tb.sv"
    for name in det_regs det_sync det_clock_gate; do
        echo "$rtl/$name.v"
    done
    echo "$root/sim/icg_cell.v"
} > "$filelist"
while read -r source; do
    [[ $source == +* ]] || [ -f "$source" ] || fail "no source $source"
done < "$filelist"

# Build the bench
echo "regs status: building the bench from $rtl"
if ! $SIM_BUILD "$filelist" "$work" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# Run the sweep and show its progress
log=$work/run.log
echo "regs status: running the sweep, log in $log"
$SIM_RUN "$filelist" "$work" 2>&1 | tee "$log" | grep --line-buffered '^regs status:'
code=${PIPESTATUS[0]}

# Judge the run by its exit code and its verdict line
if [ "$code" -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "regs status: BENCH PASS"
    echo "1 passed, 0 failed"
    exit 0
fi
grep -m 8 'ERROR' "$log"
echo "regs status: BENCH FAIL (exit $code, $(grep -c 'ERROR' "$log") errors), see $log"
echo "0 passed, 1 failed"
exit 1
