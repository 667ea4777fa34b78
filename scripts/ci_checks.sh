#!/usr/bin/env bash
# Integration checks
set -uo pipefail
out="$1"
passed=0
failed=0

# Run one named check and count its result
check() {
    local name="$1"
    shift
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        tail -n 25 "$out/$name.log"
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}

# Judge a signoff run by its verdict line
signoff_check() {
    local log="$1"
    shift
    rm -rf "${@: -1}"
    signoff run "$@" > "$log" 2>&1
    tail -n 30 "$log"
    grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

check signoff_top_function signoff_check "$out/signoff_top_function.txt" signoff/mod_engine.toml --only lock,design,bench,coverage,mutants --out "$out/signoff-top"
check signoff_slice_function signoff_check "$out/signoff_slice_function.txt" signoff/mod_slice.toml --only lock,design,bench --out "$out/signoff-slice"
check flow_slice make place-slice
check floorplan_slice make check-slice
check floorplan_bad_case make check-cases
check equivalence_slice make equiv-slice
check scan_shift_slice make scan-sim-slice
check reset_simulation make reset-sim
check own_checks_bad_cases make verify-cases
check early_slice signoff_check "$out/early_slice.txt" signoff/mod_slice.toml --early build/mod_slice/place.def --out "$out/early-slice"
check vt_share_slice make vt-share-slice
check feed_points make feed-points
check feed_points_bad_case make feed-points-bad-case
check flow_top_synthesis make synth-top
check early_top signoff_check "$out/early_top.txt" signoff/mod_engine.toml --early build/mod_engine/synth.v --out "$out/early-top"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
