#!/bin/sh
# checks_layout.sh SCRIPT LOG
# Runs a check's script in the layout tool's timer, with the inputs in the environment.
set -eu
exec laypnr -exit -no_splash -no_init -threads "${CHECK_THREADS:-4}" -log "$2" "$1" > /dev/null 2>&1
