#!/bin/sh
# Four-state simulation: sim4.sh FILELIST TOP SEED
exec poppy sim -f "$1" --top "$2" --seed "$3"
