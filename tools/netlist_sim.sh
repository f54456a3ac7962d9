#!/bin/bash
# Four-state netlist simulation: netlist_sim.sh FILE_LIST TOP [PLUSARG...]
set -euo pipefail

file_list=$1
top=$2
shift 2

# Path delays and timing checks are off, since the cell models carry the few delays we need
exec "${SIM_TOOL:-poppy}" sim --threads "${THREADS:-8}" -nospecify -f "$file_list" --top "$top" "$@"
