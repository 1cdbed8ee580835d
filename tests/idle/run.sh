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
design=${DESIGN_JSON:-$root/design.json}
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
python3 - "$rtl" "$design" > "$filelist" <<'EOF' || fail "cannot read $design"
import json, os, sys
design = json.load(open(sys.argv[2]))
for path in design["files"]:
    print(os.path.join(sys.argv[1], os.path.basename(path)))
for path in design["bench"]["files"]:
    print(os.path.abspath(path))
EOF
ls "$root"/sim/*.v >> "$filelist"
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
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' /' ',_')
    log=$work/$name.log
    # shellcheck disable=SC2086
    $SIM_RUN "$filelist" "$work" $run "+period_ns=$period" > "$log" 2>&1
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
