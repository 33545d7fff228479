#!/bin/sh
# Four-state simulation of a gate netlist, with the cells' timing left out: sim4_gates.sh FILELIST TOP SEED [OPTION ...]
exec sh "$(dirname "$0")/sim4.sh" "$@" -nospecify
