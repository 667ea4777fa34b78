#!/usr/bin/env bash
# Simulator command
set -euo pipefail

# Take cell models without their timing when the design holds a netlist
options=()
if [ "${1:-}" = "--gates" ]; then
    options+=(-nospecify)
    shift
fi
if [ $# -ne 2 ]; then
    echo "usage: tools/sim.sh [--gates] FILE_LIST TOP" >&2
    exit 2
fi

exec poppy sim -f "$1" --top "$2" --timescale 1ns/1ps --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --seed 1 "${options[@]}"
