#!/bin/bash
# Lane unit test
#
# SIM_BUILD and SIM_RUN name the simulator commands, called as
#   $SIM_BUILD FILE_LIST WORK_DIR
#   $SIM_RUN FILE_LIST WORK_DIR PLUSARGS...

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${LANE_BUILD:-$root/build/lane}
seed=${SEED:-1}
gate_sources=${CLOCK_GATE_SOURCES:-$root/rtl/det_clock_gate.v $root/sim/icg_cell.v}

fail() {
    echo "lane test: $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Check the settings
if [ -z "${SIM_BUILD:-}" ] || [ -z "${SIM_RUN:-}" ]; then
    fail "SIM_BUILD and SIM_RUN must name the simulator commands"
fi
for source in $gate_sources; do
    [ -f "$source" ] || fail "no clock gate source $source"
done
mkdir -p "$work"

# Write the vectors
echo "lane test: writing vectors with seed $seed"
python3 "$here/lane_vectors.py" --out "$work/vectors" --seed "$seed" || fail "vector generation failed"

# List the sources
filelist=$work/lane_files.f
{
    for module in det_bmu det_acs det_llr det_lane; do
        echo "$root/rtl/$module.v"
    done
    for source in $gate_sources; do
        echo "$source"
    done
    echo "$here/tb_lane.sv"
} > "$filelist"

# Build and run the bench
echo "lane test: building the bench from $filelist"
if ! $SIM_BUILD "$filelist" "$work" > "$work/lane_build.log" 2>&1; then
    tail -n 20 "$work/lane_build.log"
    fail "build failed, see $work/lane_build.log"
fi
echo "lane test: running"
log=$work/lane_sim.log
$SIM_RUN "$filelist" "$work" "+vectors=$work/vectors" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Judge the run by its exit status and its summary line
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "lane test: FAIL (exit $status, see $log)"
    exit 1
fi
echo "lane test: PASS"
