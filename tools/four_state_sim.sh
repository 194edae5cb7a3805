#!/bin/sh
# usage: tools/four_state_sim.sh FILELIST TOP LOG
# four-state simulation with every register and memory starting at X
poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --threads 2 --build-threads 2 > "$3" 2>&1
