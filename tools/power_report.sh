#!/bin/sh
# usage: tools/power_report.sh SCRIPT LOG THREADS
# runs an OpenROAD timing script in laypnr, which times the engine with its
# eight slices' extracted wires in well under a minute, where sta takes over
# a quarter of an hour
exec laypnr -threads "$3" -no_init -no_splash -exit "$1" > "$2" 2>&1
