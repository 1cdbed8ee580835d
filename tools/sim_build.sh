#!/bin/bash
# Simulator build step
#
# Usage: tools/sim_build.sh FILE_LIST WORK_DIR
# The simulator compiles at run time, so this step only checks the sources.
set -euo pipefail
exec poppy sim --lint-only -nospecify -f "$1" ${SIM_TOP:+--top "$SIM_TOP"}
