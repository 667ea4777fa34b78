#!/usr/bin/env bash
# Equivalence of a changed copy of the RTL with the RTL
set -euo pipefail

usage() {
    echo "usage: tools/equiv_rtl.sh --top MODULE --golden DIR --candidate DIR --work DIR" \
         "[--macro-lib FILE].. [--clock PORT].. [--reset PORT=VALUE].. [--reset-cycles N] [--budget SECONDS] FILES.." >&2
    echo "  FILES are names inside both folders, or paths of files that both designs share" >&2
    exit 5
}

# Read the options
top=""
golden=""
candidate=""
work=""
reset_cycles=1
budget=${EQUIV_BUDGET_S:-1200}
macro_libs=()
clocks=()
resets=()
while [ $# -gt 0 ]; do
    case "$1" in
        --top) top="$2"; shift 2 ;;
        --golden) golden="$2"; shift 2 ;;
        --candidate) candidate="$2"; shift 2 ;;
        --work) work="$2"; shift 2 ;;
        --macro-lib) macro_libs+=("$2"); shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --reset) resets+=("$2"); shift 2 ;;
        --reset-cycles) reset_cycles="$2"; shift 2 ;;
        --budget) budget="$2"; shift 2 ;;
        --) shift; break ;;
        -*) usage ;;
        *) break ;;
    esac
done

# Check the inputs, since a missing one must fail rather than pass
[ -n "$top" ] && [ -n "$golden" ] && [ -n "$candidate" ] && [ -n "$work" ] && [ ${#resets[@]} -gt 0 ] && [ $# -gt 0 ] || usage
[ ${#clocks[@]} -gt 0 ] || { echo "equiv_rtl: no clock given" >&2; exit 5; }
golden_files=()
candidate_files=()
for name in "$@"; do
    if [ -f "$golden/$name" ] && [ -f "$candidate/$name" ]; then
        golden_files+=("$(realpath "$golden/$name")")
        candidate_files+=("$(realpath "$candidate/$name")")
    elif [ -f "$name" ]; then
        golden_files+=("$(realpath "$name")")
        candidate_files+=("$(realpath "$name")")
    else
        echo "equiv_rtl: missing $name" >&2
        exit 5
    fi
done
for lib in "${macro_libs[@]}"; do
    [ -f "$lib" ] || { echo "equiv_rtl: missing $lib" >&2; exit 5; }
done
start=$(date +%s)
project=$(pwd)

# Resolve the work folder, because the checker refuses paths through a symbolic link
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# Write the reference of the golden RTL
lib_options=()
for lib in "${macro_libs[@]}"; do
    lib_options+=(--lib "$(realpath "$lib")")
done
echo "equiv_rtl: writing the reference of $top from $golden"
gatesyn ref --top "$top" "${lib_options[@]}" --findings "$work/in/ref.findings" -o "$work/in/ref.v" \
    "${golden_files[@]}" > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; echo "equiv_rtl: reference failed" >&2; exit 4; }

# Build the candidate into cells, with the stages as hints
libdir=$(realpath "${PLATFORM_DIR:?}/lib/NLDM")
cell_libs=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        for lib in "$libdir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
            cell_libs+=("$lib")
        done
    done
done
synth_options=()
for lib in "${cell_libs[@]}"; do
    synth_options+=(--lib "$lib")
done
echo "equiv_rtl: building $top from $candidate"
(cd "$work" && gatesyn --top "$top" "${synth_options[@]}" "${lib_options[@]}" --threads "${THREADS:-4}" \
    --same-polarity --dont-use 'DFFHQx4_*' --dont-use 'DFFLQx4_*' --dont-use 'DHLx*' --dont-use 'DLLx*' \
    --dont-use 'SDF*' --dont-use 'ICG*' --stages in/st -o in/net.v "${candidate_files[@]}") \
    > "$work/synth.log" 2>&1 || { tail -n 20 "$work/synth.log"; echo "equiv_rtl: candidate build failed" >&2; exit 4; }

# Fill in the job
libs=""
for lib in "${cell_libs[@]}" "${macro_libs[@]}"; do
    libs+="'$(realpath "$lib")', "
done
clock_list=$(printf "'%s', " "${clocks[@]}")
reset_list=""
for reset in "${resets[@]}"; do
    reset_list+="${reset%%=*}: ${reset#*=}, "
done
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|${libs%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
    -e "s|@RESET@|${reset_list%, }|" -e "s|@RESET_CYCLES@|$reset_cycles|" -e "s|@THREADS@|${THREADS:-4}|" -e "s|@BUDGET@|$budget|" \
    "$project/tools/equiv_rtl_job.yaml" > "$work/job.yaml"

# Prove, with a hard stop a little past the budget
echo "equiv_rtl: proving $candidate against $golden for $top, log in $work/eqcheck.log"
cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -n 20 run.log
echo "equiv_rtl: the checker exited with $status after $(( $(date +%s) - start )) s"
exit "$status"
