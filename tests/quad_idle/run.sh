#!/bin/bash
# Reset and idle checks of the cluster's clock gates
#
# SIM_BUILD and SIM_RUN name the simulator commands, called from the
# repository root as
#   $SIM_BUILD FILE_LIST WORK_DIR
#   $SIM_RUN FILE_LIST WORK_DIR PLUSARGS...
# RTL_DIR takes the cluster's own sources from another folder, such as a
# damaged build copy. The block's sources stay those of the design description.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=${IDLE_BUILD:-$root/build/quad_idle}
rtl=${RTL_DIR:-$root/rtl/quad}
design=${DESIGN_JSON:-$root/build/quad/design.json}
export SIM_TOP=galingale_quad_idle_tb

fail() {
    echo "cluster idle checks: $1"
    echo "0 passed, 1 failed"
    exit 1
}

if [ -z "${SIM_BUILD:-}" ] || [ -z "${SIM_RUN:-}" ]; then
    fail "SIM_BUILD and SIM_RUN must name the simulator commands"
fi
mkdir -p "$work"

# List the sources in the order of the design description
filelist=$work/files.f
python3 - "$rtl" "$design" > "$filelist" <<'PYTHON' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[2]))
for path in design["files"]:
    if path.startswith("rtl/quad/"):
        print(os.path.join(sys.argv[1], os.path.basename(path)))
    else:
        print(os.path.abspath(path))
for path in design["bench"]["files"]:
    print(os.path.abspath(path))
PYTHON
ls "$root"/sim/*.v >> "$filelist"
echo "$here/quad_idle_tb.sv" >> "$filelist"
while read -r source; do
    [ -f "$source" ] || fail "no source $source"
done < "$filelist"

# Build the bench
echo "cluster idle checks: building the bench from $rtl"
if ! $SIM_BUILD "$filelist" "$work" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# Run every run of the bench and judge it by its verdict line
passed=0
failed=0
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' /' ',_')
    log=$work/$name.log
    echo "run $name started"
    # shellcheck disable=SC2086
    $SIM_RUN "$filelist" "$work" $run "+period_ns=$period" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "run $name passed: $(grep -m 1 'idle checks:' "$log" | sed 's/^.*idle checks: //')"
        passed=$((passed + 1))
    else
        echo "run $name failed (exit $code), see $log"
        grep -m 4 'ERROR' "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
