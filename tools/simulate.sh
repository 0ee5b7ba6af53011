#!/usr/bin/env bash
# simulate.sh FILELIST TOP SEED [PLUSARGS..]: one run in four states, from all-unknown registers and memories
set -euo pipefail
list=$1
top=$2
seed=$3
shift 3
exec "${SIM_EXE:-poppy}" sim -f "$list" --top "$top" --seed "$seed" "$@"
