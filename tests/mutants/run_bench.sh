#!/usr/bin/env bash
# Bench runs on a copy of the RTL
set -euo pipefail

usage() {
    echo "usage: tests/mutants/run_bench.sh [--rtl DIR] [--design FILE] --out DIR [PLUSARGS..]" >&2
    echo "  PLUSARGS is one run, such as '+test=limits', and may be given several times;" >&2
    echo "  without it every run of the design file's bench is run" >&2
    exit 2
}

# Read the options
rtl=rtl
design=design.json
out=""
runs=()
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -*) usage ;;
        *) runs+=("$1"); shift ;;
    esac
done
[ -n "$out" ] || usage
[ -d "$rtl" ] || { echo "run_bench: missing RTL folder $rtl" >&2; exit 2; }
project=$(pwd)
mkdir -p "$out"
out=$(realpath "$out")

# Take the sources from the design file, with RTL files from the given folder
mapfile -t sources < <(python3 - "$design" "$rtl" <<'PY'
import json, os, sys
design = json.load(open(sys.argv[1]))
rtl = sys.argv[2]
files = design["files"] + design["bench"]["files"]
for name in files:
    if name.startswith("rtl/"):
        name = os.path.join(rtl, os.path.basename(name))
    print(name)
PY
)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "run_bench: missing $file" >&2; exit 2; }
done
top=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
fi

# Build as sign-off does, with the macro models first
{
    echo '`timescale 1ns/1ps'
    for model in macros/*.v; do
        echo "\`include \"$project/$model\""
    done
} > "$out/models.sv"
echo "run_bench: building $top from $rtl into $out"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module "$top" -o bench --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
    -I"$project/tb" -I"$rtl" "$out/models.sv" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "run_bench: build failed" >&2; exit 3; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; echo "run_bench: compile failed" >&2; exit 3; }

# Run each and judge its last line
failed=0
passed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/run.$name.log"
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=1.0416 > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1 || true)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        passed=$((passed + 1))
        printf 'run_bench: %-28s pass  %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 "followed the pins" "$log" | sed "s/.*followed the pins/followed/" || true)"
    else
        failed=$((failed + 1))
        printf 'run_bench: %-28s FAIL  %6.2f s  exit %s, %s\n' "$name" "$seconds" "$status" \
            "$(grep -m1 'ERROR\|%Error\|Assertion' "$log" | cut -c1-200 || true)"
    fi
done
printf 'run_bench: all runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
