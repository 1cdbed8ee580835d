#!/bin/bash
# Cluster STATUS while the decoder holds a segment's last beats
#
# Runs the cluster bench's last-beat runs on the sources of a design description
# (DESIGN_JSON) with the bench file BENCH, in the folder QUAD_STATUS_BUILD. SIM_RUN
# names the simulator command, called from the repository root as
#   $SIM_RUN FILE_LIST WORK_DIR PLUSARGS...

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=${QUAD_STATUS_BUILD:-$root/build/quad_status}
export SIM_TOP=galingale_quad_tb
runs=("+test=last_beat_hold" "+test=decoder_holds +seed=1" "+test=decoder_holds +seed=2")

fail() {
    echo "cluster status: $1"
    echo "0 passed, 1 failed"
    exit 1
}

if [ -z "${SIM_RUN:-}" ] || [ -z "${DESIGN_JSON:-}" ] || [ -z "${BENCH:-}" ] || [ -z "${CASES:-}" ]; then
    fail "SIM_RUN, DESIGN_JSON, BENCH and CASES must be set"
fi
mkdir -p "$work" || fail "cannot make $work"

# List the description's sources, the memory models and the bench
filelist=$work/files.f
python3 - "$DESIGN_JSON" > "$filelist" <<'PYTHON' || fail "cannot read $DESIGN_JSON"
import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.abspath(path))
PYTHON
ls "$root"/sim/*.v >> "$filelist"
echo "$BENCH" >> "$filelist"
while read -r source; do
    [ -f "$source" ] || fail "no source $source"
done < "$filelist"
echo "cluster status: sources of $DESIGN_JSON, bench $BENCH"

# Judge each run by its exit code and its verdict line
passed=0
failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' /' ',_')
    log=$work/$name.log
    echo "run $name started"
    # shellcheck disable=SC2086
    $SIM_RUN "$filelist" "$work" $run "+cases=$CASES" "+period_ns=0.941" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "run $name passed"
        passed=$((passed + 1))
    else
        echo "run $name failed (exit $code), see $log"
        grep -m 3 'ERROR' "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
