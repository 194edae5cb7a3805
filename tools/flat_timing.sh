#!/bin/sh
# usage: tools/flat_timing.sh [LAYPNR_OPTIONS]
# runs scripts/flat_timing.tcl in laypnr, which reads its inputs from the FLAT_* variables
exec laypnr -no_init -no_splash "$@" -exit "$(dirname "$0")/../scripts/flat_timing.tcl"
