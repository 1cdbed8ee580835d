#!/bin/bash
# Simulator run step
#
# Usage: tools/sim_run.sh FILE_LIST WORK_DIR PLUSARGS...
set -euo pipefail
list=$1
shift 2
exec poppy sim -nospecify --seed "${SIM_SEED:-1}" -f "$list" ${SIM_TOP:+--top "$SIM_TOP"} "$@"
