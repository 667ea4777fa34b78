#!/usr/bin/env bash
# Equivalence proofs of surviving mutants
set -euo pipefail

usage() {
    echo "usage: tests/mutants/prove.sh [--out DIR] [--budget SECONDS] [MUTANT..]" >&2
    echo "  MUTANT is a name of tests/mutants/mutate.py, or a bad case of this script;" >&2
    echo "  without one, every mutant and every bad case is run" >&2
    exit 2
}

out=build/mutant-proofs
budget=1500
names=()
while [ $# -gt 0 ]; do
    case "$1" in
        --out) out="$2"; shift 2 ;;
        --budget) budget="$2"; shift 2 ;;
        -*) usage ;;
        *) names+=("$1"); shift ;;
    esac
done
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export THREADS=${THREADS:-4}
macro_lib=$PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
equiv_rtl=${EQUIV_RTL:-$(sed -n 's/^EQUIV_RTL = //p' tools/tools.mk)}
kept=tests/mutants/proof
jobs=tools/logs/mutants

# The level of each proof. The free lists are proved with the arbiter that
# alone grants into them. Both levels take a macro wrapper that passes each
# address and data pin only while it is enabled, because the macro model
# reads them only then.
grant_path_files=(deflect_arbiter.sv descriptor_builder.sv descriptor_lists.sv descriptor_path.sv free_list.sv
                  secded_decoder.sv secded_encoder.sv $kept/sram_2p_128x64_masked.sv $kept/grant_path.sv)
declare -A top_of=(
    [slice-all-3]=grant_path [slice-control-92]=grant_path [top-control-101]=grant_path
    [top-all-7]=deflect_arbiter [top-all-18]=copy_counters
)

# Bad cases, each a change that the bench catches and a proof must refute:
# bit 16 of the adjustment sum, the write_command load never taken, and the
# prefetch mutant on the bank 0 list as well.
declare -A bad_of=(
    [bad-adjust-sum-16]=top-all-7 [bad-write-command-stuck]=top-all-18 [bad-prefetch-both-banks]=top-control-101
)

files_of() {
    case "${top_of[$1]}" in
        grant_path) printf '%s\n' "${grant_path_files[@]}" ;;
        deflect_arbiter) echo deflect_arbiter.sv ;;
        copy_counters) echo copy_counters.sv; echo $kept/sram_2p_128x64_masked.sv ;;
    esac
}

# Make the mutated copy of a bad case from the mutant it follows.
make_bad() {
    local name=$1 rtl=$2
    case "$name" in
        bad-adjust-sum-16)
            python3 tests/mutants/mutate.py top-all-7 --proof --out "$rtl"
            sed -i "s/(mutant_on ? 18'd2 : 18'd0)/(mutant_on ? 18'h10000 : 18'd0)/" "$rtl/deflect_arbiter.sv"
            grep -q "18'h10000" "$rtl/deflect_arbiter.sv" ;;
        bad-write-command-stuck)
            python3 tests/mutants/mutate.py top-all-18 --proof --out "$rtl"
            sed -i "s/if (read_valid || mutant_on)/if (read_valid \&\& !mutant_on)/" "$rtl/copy_counters.sv"
            grep -q "read_valid && !mutant_on" "$rtl/copy_counters.sv" ;;
        bad-prefetch-both-banks)
            python3 tests/mutants/mutate.py top-control-101 --proof --out "$rtl"
            sed -i "s/free_list u_free_list0 (/free_list #(.mutant_on(1'b1)) u_free_list0 (/" "$rtl/descriptor_lists.sv"
            grep -q "u_free_list0 (" "$rtl/descriptor_lists.sv" ;;
    esac
}

if [ ${#names[@]} -eq 0 ]; then
    names=(top-all-7 top-all-18 slice-all-3 slice-control-92 top-control-101
           bad-adjust-sum-16 bad-write-command-stuck bad-prefetch-both-banks)
fi

# Prove each, and keep its job file and verdict
mkdir -p "$out"
summary=()
failed=0
for name in "${names[@]}"; do
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work"
    mutant=$name
    expect=0
    if [ -n "${bad_of[$name]:-}" ]; then
        mutant=${bad_of[$name]}
        expect=1
        make_bad "$name" "$work/rtl"
    elif [ -n "${top_of[$name]:-}" ]; then
        python3 tests/mutants/mutate.py "$name" --proof --out "$work/rtl"
    else
        echo "prove: unknown mutant $name" >&2
        exit 2
    fi
    mapfile -t files < <(files_of "$mutant")
    status=0
    $equiv_rtl --top "${top_of[$mutant]}" --golden rtl --candidate "$work/rtl" --work "$work/proof" \
        --macro-lib "$macro_lib" --clock clk --reset rst_n=0 --budget "$budget" "${files[@]}" \
        > "$work/prove.log" 2>&1 || status=$?
    tail -n 2 "$work/prove.log"

    # keep the job and the verdict beside the scripts
    mkdir -p "$kept/$name"
    mkdir -p "$jobs/$name"
    cp "$work/proof/job.yaml" "$jobs/$name/job.yaml" 2>/dev/null || true
    diff -ru rtl "$work/rtl" > "$kept/$name/change.diff" || true
    case "$status" in
        0) verdict="equivalent" ;;
        1) verdict="not equivalent" ;;
        2) verdict="no answer within the budget" ;;
        *) verdict="no verdict" ;;
    esac
    echo "$name: $verdict, exit $status, $(grep -ho 'after [0-9]* s' "$work/prove.log" | tail -n 1)" \
        > "$kept/$name/verdict.txt"

    # Only exit 0 proves a mutant, and a bad case must end in exit 1
    if [ "$expect" -eq 0 ] && [ "$status" -eq 0 ]; then
        summary+=("$name: proved equivalent")
    elif [ "$expect" -eq 1 ] && [ "$status" -eq 1 ]; then
        summary+=("$name: refuted, as it must be")
    else
        failed=$((failed + 1))
        summary+=("$name: exit $status, $(if [ "$expect" -eq 0 ]; then echo "not proved"; else echo "not refuted"; fi)")
    fi
done
printf 'prove: %s\n' "${summary[@]}"
echo "$(( ${#names[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
