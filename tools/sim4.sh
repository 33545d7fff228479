#!/bin/sh
# Four-state simulation: sim4.sh FILELIST TOP SEED [more simulator options]
filelist=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$filelist" --top "$top" --seed "$seed" --threads "${THREADS:-8}" --build-threads "${THREADS:-8}" "$@"
