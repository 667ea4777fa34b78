#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

usage() {
    echo "usage: tools/equiv.sh --top MODULE --netlist FILE --stages DIR --work DIR" \
         "[--macro-lib FILE].. [--clock PORT].. [--constant PORT=VALUE].. [--remove-port PORT].. RTL_FILES.." >&2
    exit 5
}

# Read the options
top=""
netlist=""
stages=""
work=""
macro_libs=()
clocks=()
constants=()
removed=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top="$2"; shift 2 ;;
        --netlist) netlist="$2"; shift 2 ;;
        --stages) stages="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --macro-lib) macro_libs+=("$2"); shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --constant) constants+=("$2"); shift 2 ;;
        --remove-port) removed+=("$2"); shift 2 ;;
        --) shift; break ;;
        -*) usage ;;
        *) break ;;
    esac
done

# Check the inputs, since a missing one must fail rather than pass
[ -n "$top" ] && [ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$work" ] && [ $# -gt 0 ] || usage
for file in "$netlist" "$@" "${macro_libs[@]}"; do
    [ -f "$file" ] || { echo "equiv: missing $file" >&2; exit 5; }
done
[ -d "$stages" ] || { echo "equiv: missing synthesis stages $stages" >&2; exit 5; }
[ ${#clocks[@]} -gt 0 ] || { echo "equiv: no clock given" >&2; exit 5; }
start=$(date +%s)
project=$(pwd)

# Resolve the work folder, because eqcheck refuses paths through a symbolic link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Write the reference without the ports that the RTL only ties off
ref_options=()
for lib in "${macro_libs[@]}"; do
    ref_options+=(--lib "$lib")
done
for port in "${removed[@]}"; do
    ref_options+=(--remove-port "$port")
done
echo "equiv: writing the reference of $top"
gatesyn ref --top "$top" "${ref_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; echo "equiv: reference failed" >&2; exit 4; }
if grep -E '^(x|z|undriven|latch|full_case|parallel_case|stop) ' "$work/in/ref.findings"; then
    echo "equiv: the findings above hold for the reference; golden_x stays free, so an x there must still match"
fi

# Copy the netlist without the same ports
if [ ${#removed[@]} -gt 0 ]; then
    port_options=()
    for port in "${removed[@]}"; do
        port_options+=(--port "$port")
    done
    python3 "$project/scripts/remove_ports.py" --module "$top" "${port_options[@]}" "$netlist" "$work/in/net.v"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$(realpath "$stages")" "$work/in/stages"

# Fill in the job
libdir=$(realpath "${PLATFORM_DIR:?}/lib/NLDM")
libs=""
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for lib in "$libdir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            libs+="'$lib', "
        done
    done
done
for lib in "${macro_libs[@]}"; do
    libs+="'$(realpath "$lib")', "
done
clock_list=$(printf "'%s', " "${clocks[@]}")
constant_list=""
for constant in "${constants[@]}"; do
    constant_list+="${constant%%=*}: ${constant#*=}, "
done
budget=${EQUIV_BUDGET_S:-1200}
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@CONSTANTS@|${constant_list%, }|" -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|$budget|" \
    "$project/tools/equiv_job.yaml" > "$work/job.yaml"

# Prove, with a hard stop a little past the budget
echo "equiv: proving $netlist against the RTL of $top, log in $work/eqcheck.log"
cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -n 20 run.log
echo "equiv: eqcheck exited with $status after $(( $(date +%s) - start )) s"
exit "$status"
