#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    cat >&2 <<'EOF'
usage: scripts/flat_timing.sh (--top-run DIR --slice-run DIR | --top-netlist FILE --slice-netlist FILE --no-spef)
                              [--ideal-clocks] [--modes "func shift bist"] [--out DIR] [-j N]
A run folder is a signoff output folder with layout/final.v and parasitics/SS.spef and FF.spef.
--top-netlist and --slice-netlist replace the run folders' netlists.
EOF
    exit 2
}

top_run=""
slice_run=""
top_netlist=""
slice_netlist=""
spef=1
ideal=0
modes="func shift bist"
out=build/checks/flat_timing
jobs=2
while [ $# -gt 0 ]; do
    case "$1" in
        --no-spef) spef=0; shift; continue ;;
        --ideal-clocks) ideal=1; shift; continue ;;
    esac
    [ $# -ge 2 ] || usage
    case "$1" in
        --top-run) top_run=$2 ;;
        --slice-run) slice_run=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --slice-netlist) slice_netlist=$2 ;;
        --modes) modes=$2 ;;
        --out) out=$2 ;;
        -j) jobs=$2 ;;
        *) usage ;;
    esac
    shift 2
done
[ -n "$top_netlist" ] || top_netlist=${top_run:+$top_run/layout/final.v}
[ -n "$slice_netlist" ] || slice_netlist=${slice_run:+$slice_run/layout/final.v}
[ -n "$top_netlist" ] && [ -n "$slice_netlist" ] || usage
if [ $spef -eq 1 ] && { [ -z "$top_run" ] || [ -z "$slice_run" ]; }; then
    echo "flat_timing: the SPEF comes from --top-run and --slice-run, or give --no-spef" >&2
    exit 2
fi

for tool in sta timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "flat_timing: FAIL, $tool not found"
        exit 1
    fi
done
for file in "$top_netlist" "$slice_netlist" constraints/dpe_top.sdc scripts/flat_timing.tcl scripts/check_procs.tcl; do
    if [ ! -f "$file" ]; then
        echo "flat_timing: FAIL, $file is missing"
        exit 1
    fi
done

# SESSIONS
# One sta session for each corner and mode, each judged on setup and hold.
rm -rf "$out"
mkdir -p "$out"
declare -A spef_name=([slow]=SS [fast]=FF)
session() {
    local corner=$1 mode=$2
    local folder=$out/${mode}_$corner
    local top_spef=none slice_spef=none
    if [ $spef -eq 1 ]; then
        top_spef=$top_run/parasitics/${spef_name[$corner]}.spef
        slice_spef=$slice_run/parasitics/${spef_name[$corner]}.spef
    fi
    mkdir -p "$folder"
    local start=$SECONDS
    FLAT_TIMING_CORNER=$corner FLAT_TIMING_MODE=$mode FLAT_TIMING_TOP=dpe_top FLAT_TIMING_BLOCK=dpe_slice \
    FLAT_TIMING_INSTANCES="u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7" \
    FLAT_TIMING_NETLISTS="$slice_netlist $top_netlist" FLAT_TIMING_SDC=constraints/dpe_top.sdc \
    FLAT_TIMING_TOP_SPEF=$top_spef FLAT_TIMING_BLOCK_SPEF=$slice_spef FLAT_TIMING_IDEAL_CLOCKS=$ideal \
    FLAT_TIMING_OUT=$folder \
        timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl >"$folder/sta.log" 2>&1
    echo "$? $((SECONDS - start))" >"$folder/status"
}

start=$SECONDS
running=0
for corner in slow fast; do
    for mode in $modes; do
        session "$corner" "$mode" &
        running=$((running + 1))
        if [ $running -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
    done
done
wait

# RESULTS
# Every session must end in exactly one result line that parses in full.
pattern='^flat_timing: result corner=(slow|fast) mode=([a-z]+) cells=([0-9]+) clocks=([a-z]+) spef=([a-z]+) '
pattern+='setup_wns_ps=(-?[0-9.]+) setup_tns_ps=(-?[0-9.]+) hold_wns_ps=(-?[0-9.]+) hold_tns_ps=(-?[0-9.]+) '
pattern+='setup_into_ps=(-?[0-9.]+|none) setup_out_ps=(-?[0-9.]+|none) hold_into_ps=(-?[0-9.]+|none) hold_out_ps=(-?[0-9.]+|none) '
pattern+='top_flops=([0-9]+) top_latency_ps=([-0-9./]+|none|ideal) block_flops=([0-9]+) block_latency_ps=([-0-9./]+|none|ideal) '
pattern+='offset_ps=(-?[0-9.]+|none|ideal) skew_ps=(-?[0-9.]+|ideal)$'
negative() {
    [ "$1" != none ] && awk -v x="$1" 'BEGIN { exit !(x < 0) }'
}
worse() {
    if [ "$1" = none ] || [ "$2" = none ]; then
        echo none
    else
        awk -v a="$1" -v b="$2" 'BEGIN { print (a + 0 < b + 0) ? a : b }'
    fi
}

# The slice columns hold the worse of the paths into and out of the slices.
failed=0
printf '%-6s %-5s %9s %11s %9s %11s %11s %10s %8s %7s %s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
    slice_setup slice_hold flops seconds "clk latency top / slice (min/mean/max), offset, skew (ps)"
for corner in slow fast; do
    for mode in $modes; do
        folder=$out/${mode}_$corner
        read -r status seconds <"$folder/status"
        mapfile -t lines < <(grep '^flat_timing: result' "$folder/sta.log")
        if [ "$status" -ne 0 ] || [ ${#lines[@]} -ne 1 ]; then
            grep '^flat_timing: FAIL' "$folder/sta.log" | sed "s/^flat_timing: /flat_timing: $mode $corner /"
            echo "flat_timing: $mode $corner FAIL, session ended with status $status and ${#lines[@]} result lines, see $folder/sta.log"
            failed=1
            continue
        fi
        if ! [[ ${lines[0]} =~ $pattern ]] || [ "${BASH_REMATCH[1]}" != "$corner" ] || [ "${BASH_REMATCH[2]}" != "$mode" ]; then
            echo "flat_timing: $mode $corner FAIL, unparsed result line: ${lines[0]}"
            failed=1
            continue
        fi
        m=("${BASH_REMATCH[@]}")
        printf '%-6s %-5s %9s %11s %9s %11s %11s %10s %8s %7s %s / %s, %s, %s\n' "$mode" "$corner" "${m[6]}" "${m[7]}" \
            "${m[8]}" "${m[9]}" "$(worse "${m[10]}" "${m[11]}")" "$(worse "${m[12]}" "${m[13]}")" "$((m[14] + m[16]))" \
            "$seconds" "${m[15]}" "${m[17]}" "${m[18]}" "${m[19]}"

        # Both checks in every session
        for check in setup hold; do
            if [ $check = setup ]; then
                whole=${m[6]} into=${m[10]} out_of=${m[11]}
            else
                whole=${m[8]} into=${m[12]} out_of=${m[13]}
            fi
            if [ "$into" = none ] || [ "$out_of" = none ]; then
                echo "flat_timing: $mode $corner FAIL, no $check path found into or out of the slices" \
                    "(into $into, out of $out_of), see $folder/sta.log"
                failed=1
                continue
            fi
            for value in "$whole" "$into" "$out_of"; do
                if negative "$value"; then
                    echo "flat_timing: $mode $corner FAIL, $check slack $whole ps (into slices $into, out of slices $out_of)," \
                        "see $folder/$check.rpt"
                    failed=1
                    break
                fi
            done
        done
    done
done
echo "flat_timing: $((SECONDS - start)) s in all"

if [ $failed -ne 0 ]; then
    echo "flat_timing: FAIL"
    exit 1
fi
if [ $spef -eq 0 ] || [ $ideal -eq 1 ]; then
    echo "flat_timing: NOT JUDGED, slack met but $([ $spef -eq 0 ] && echo "the SPEF was skipped")$([ $spef -eq 0 ] && [ $ideal -eq 1 ] && echo " and ")$([ $ideal -eq 1 ] && echo "clocks were ideal"), so this is no pass of the check"
    exit 3
fi
echo "flat_timing: PASS"
