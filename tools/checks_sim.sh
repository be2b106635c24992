#!/bin/sh
# checks_sim.sh FILE_LIST TOP LOG
# Runs a check's bench on gate netlists in four states, with the cells' timing left out.
set -eu
threads=${CHECK_THREADS:-4}
exec poppy sim -nospecify --seed 1 --threads "$threads" --build-threads "$threads" -f "$1" --top "$2" > "$3" 2>&1
