#!/usr/bin/env bash
# Bad bench models, each of which a run must fail
set -euo pipefail

out=${1:-build/model-cases}
shift || true
only=("$@")
mkdir -p "$out"

# Each case: a name, the model text it replaces and the text it puts in, the
# run that must fail, and the failure that the run must report.
cases=(
    "return-early|localparam int RETURN_LATENCY = 6;|localparam int RETURN_LATENCY = 5;|+test=arbiter|adm_grant"
    "return-late|localparam int RETURN_LATENCY = 6;|localparam int RETURN_LATENCY = 7;|+test=arbiter|adm_grant"
    "ready-without-caution|after.ready[bank] = lane.ready[bank] ? after.free_count[bank] >= 2 : after.free_count[bank] >= 1;|after.ready[bank] = after.free_count[bank] >= 1;|+test=backpressure|adm_grant"
    "stage-without-skid|skid_next = free ? 1'b0 : (taken ? 1'b1 : skid);|skid_next = 1'b0;|+test=random +seed=1|drain model"
    "bubble-never-taken|if (slot_pending && !states[index].bubble_done) begin|if (1'b0) begin|+test=counters|no cycle for its bubble"
)

summary=()
failed=0
for entry in "${cases[@]}"; do
    IFS='|' read -r name old new run expect <<< "$entry"
    if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " =~ " $name " ]]; then
        continue
    fi
    work=$out/$name
    rm -rf "$work"
    mkdir -p "$work/tb"
    cp tb/mod_model_pkg.sv tb/mod_engine_tb.sv "$work/tb/"

    # change the model once
    python3 - "$work/tb/mod_model_pkg.sv" "$old" "$new" <<'PY'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"model_cases: '{old}' found {text.count(old)} times")
open(path, "w").write(text.replace(old, new))
PY
    python3 - "$work" <<'PY'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
design["bench"]["files"] = [f"{work}/tb/mod_model_pkg.sv", f"{work}/tb/mod_engine_tb.sv"]
json.dump(design, open(f"{work}/design.json", "w"), indent=2)
PY

    # the run must fail, and say why
    echo "model_cases: $name, expecting $run to fail"
    if tests/mutants/run_bench.sh --design "$work/design.json" --out "$work/bench" "$run" > "$work/run.log" 2>&1; then
        failed=$((failed + 1))
        summary+=("$name: $run passed, but must fail")
    elif grep -q "ERROR.*$expect" "$work/bench/run.$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g').log"; then
        summary+=("$name: $run fails on $expect, as it must")
    else
        failed=$((failed + 1))
        summary+=("$name: $run failed, but not on $expect")
    fi
done
printf 'model_cases: %s\n' "${summary[@]}"
echo "$(( ${#summary[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
