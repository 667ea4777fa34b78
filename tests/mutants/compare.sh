#!/usr/bin/env bash
# Random comparison of the slice's grant path with a mutant copy
set -euo pipefail

usage() {
    echo "usage: tests/mutants/compare.sh [--out DIR] [--seeds N] [--phases N] MUTANT.." >&2
    exit 2
}

out=build/mutant-compare
seeds=3
phases=40
names=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out="$2"; shift 2 ;;
        --seeds) seeds="$2"; shift 2 ;;
        --phases) phases="$2"; shift 2 ;;
        -*) usage ;;
        *) names+=("$1"); shift ;;
    esac
done
[ ${#names[@]} -gt 0 ] || usage
files=(deflect_arbiter.sv descriptor_builder.sv descriptor_lists.sv descriptor_path.sv free_list.sv
       secded_decoder.sv secded_encoder.sv sram_2p_128x64.sv)
modules=(deflect_arbiter descriptor_builder descriptor_lists descriptor_path free_list
         secded_decoder secded_encoder sram_2p_128x64 grant_path)

summary=()
for name in "${names[@]}"; do
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"

    # mutate a copy, then give its modules names of their own
    if [ "$name" = bad-prefetch-both-banks ]; then
        python3 tests/mutants/mutate.py top-control-101 --proof --out "$work/rtl"
        sed -i "s/free_list u_free_list0 (/free_list #(.mutant_on(1'b1)) u_free_list0 (/" "$work/rtl/descriptor_lists.sv"
    else
        python3 tests/mutants/mutate.py "$name" --proof --out "$work/rtl"
    fi
    cp tests/mutants/proof/grant_path.sv "$work/rtl/"
    mkdir -p "$work/renamed"
    for file in "${files[@]}" grant_path.sv; do
        python3 - "$work/rtl/$file" "$work/renamed/$file" "${modules[@]}" <<'PY'
import re, sys
source, target, *modules = sys.argv[1:]
text = open(source).read()
for module in modules:
    text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
open(target, "w").write(text)
PY
    done

    # build once and run each seed
    echo "compare: building $name"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module compare_tb \
        --Mdir "$work/obj" -o compare -j 4 macros/fakeregfile_128x64.v "${files[@]/#/rtl/}" \
        tests/mutants/proof/grant_path.sv "${files[@]/#/$work/renamed/}" "$work/renamed/grant_path.sv" \
        tests/mutants/proof/compare_tb.sv > "$work/build.log" 2>&1 \
        || { tail -n 20 "$work/build.log"; echo "compare: build of $name failed" >&2; exit 3; }
    total=0
    for seed in $(seq 1 "$seeds"); do
        "$work/obj/compare" +seed="$seed" +phases="$phases" > "$work/seed$seed.log"
        line=$(grep "cycles with differing outputs" "$work/seed$seed.log") \
            || { echo "compare: $name seed $seed ended without its summary" >&2; exit 3; }
        echo "compare: $name seed $seed: $(grep "bank 0 and 1" "$work/seed$seed.log" | sed "s/^compare: //")"
        echo "compare: $name seed $seed: ${line#compare: }"
        total=$((total + $(echo "$line" | sed 's/.*grants, [0-9]* candidates refused, \([0-9]*\) cycles.*/\1/')))
    done
    summary+=("$name: $total cycles with differing outputs over $seeds seeds")
done
printf 'compare: %s\n' "${summary[@]}"
