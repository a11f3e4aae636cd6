#!/bin/bash
# Four-state run for the X check: xcheck.sh FILE_LIST TOP LOG [PLUSARGS...]
# Paths and checks in the kit's cell models are off, since the check is about reset values.
set -u
list=$1
top=$2
log=$3
shift 3
poppy sim --threads "${THREADS:-4}" -nospecify -f "$list" --top "$top" --seed 1 "$@" > "$log" 2>&1
