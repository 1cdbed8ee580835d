#!/bin/bash
# Reset and idle checks of the SRAM strobes and clock gates
#
# SIM_BUILD and SIM_RUN name the simulator commands, called from the
# repository root as
#   $SIM_BUILD FILE_LIST WORK_DIR
#   $SIM_RUN FILE_LIST WORK_DIR PLUSARGS...
# RTL_DIR takes the RTL from another folder, such as a damaged build copy.

set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
work=${IDLE_BUILD:-$root/build/idle}
rtl=${RTL_DIR:-$root/rtl}
export SIM_TOP=galingale_idle_tb

fail() {
    echo "idle checks: $1"
    echo "0 passed, 1 failed"
    exit 1
}

if [ -z "${SIM_BUILD:-}" ] || [ -z "${SIM_RUN:-}" ]; then
    fail "SIM_BUILD and SIM_RUN must name the simulator commands"
fi
mkdir -p "$work"

# List the sources in the order of the design description
filelist=$work/files.f
python3 - "$rtl" > "$filelist" <<'EOF' || fail "cannot read design.json"
import json, os, sys
for path in json.load(open("design.json"))["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
EOF
ls "$root"/sim/*.v >> "$filelist"
echo "$root/tb/galingale_tb.sv" >> "$filelist"
echo "$here/idle_tb.sv" >> "$filelist"
while read -r source; do
    [ -f "$source" ] || fail "no source $source"
done < "$filelist"

# Build the bench
echo "idle checks: building the bench from $rtl"
if ! $SIM_BUILD "$filelist" "$work" > "$work/build.log" 2>&1; then
    tail -n 20 "$work/build.log"
    fail "build failed, see $work/build.log"
fi

# Run every run of the bench and judge it by its verdict line
passed=0
failed=0
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log=$work/$name.log
    # shellcheck disable=SC2086
    $SIM_RUN "$filelist" "$work" $run "+period_ns=0.941" > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && grep -qx 'BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
        echo "run $name passed"
        passed=$((passed + 1))
    else
        echo "run $name failed (exit $code), see $log"
        grep -m 4 'ERROR' "$log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
