#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--rtl DIR] [--slice-netlist FILE [--top-netlist FILE]] [--out DIR]" >&2
    exit 2
}

out=build/checks/reset_x
rtl_dir=""
slice_netlist=""
top_netlist=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --rtl) rtl_dir=$2 ;;
        --slice-netlist) slice_netlist=$2 ;;
        --top-netlist) top_netlist=$2 ;;
        --out) out=$2 ;;
        *) usage ;;
    esac
    shift 2
done
if [ -n "$top_netlist" ] && [ -z "$slice_netlist" ]; then
    echo "reset_x: --top-netlist needs --slice-netlist" >&2
    exit 2
fi

for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "reset_x: FAIL, $tool not found"
        exit 1
    fi
done

# CELL MODELS
# The kit ships Verilog for RVT only. LVT and SLVT copies are made here with
# the module names renamed, since the cells differ only in timing.
cell_dir=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
cell_files=(asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
            asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
rm -rf "$out"
mkdir -p "$out/cells"
libraries=(-l models/fakeram7_64x256.v -l models/fakeregfile_128x64.v)
for file in "${cell_files[@]}"; do
    if [ ! -f "$cell_dir/$file" ]; then
        echo "reset_x: FAIL, $cell_dir/$file is missing"
        exit 1
    fi
    libraries+=(-l "$cell_dir/$file")
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cell_dir/$file" >"$out/cells/${file%.v}_$vt.v"
        libraries+=(-l "$out/cells/${file%.v}_$vt.v")
    done
done

rtl_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1" |
    while read -r file; do
        if [ -n "$rtl_dir" ]; then
            echo "$rtl_dir/$(basename "$file")"
        else
            echo "$file"
        fi
    done
}

# RUNS
failed=0

run() {
    local name=$1
    local source=$2
    shift 2
    local log=$out/$name.log
    local file
    for file in "tests/cases/reset_x_$name.v" "$@" models/fakeram7_64x256.v models/fakeregfile_128x64.v; do
        if [ ! -f "$file" ]; then
            echo "reset_x: $name ($source) FAIL, $file is missing"
            failed=1
            return
        fi
    done

    # Icarus skips the edge-sensitive ifnone arcs of the kit's ICG models with a
    # "sorry" message. These are timing only and are left out of the listing.
    if ! timeout 600 iverilog -g2012 -o "$out/$name.vvp" -s "reset_x_$name" "tests/cases/reset_x_$name.v" "$@" \
            "${libraries[@]}" >"$out/$name.compile.log" 2>&1; then
        grep -v "sorry: ifnone" "$out/$name.compile.log" | head -20
        echo "reset_x: $name ($source) FAIL, compile error, see $out/$name.compile.log"
        failed=1
        return
    fi

    timeout 600 vvp -n "$out/$name.vvp" >"$log" 2>&1
    local status=$?
    grep "^reset_x: " "$log" | grep -v "^reset_x: end$"
    local pattern='^reset_x: dpe_[a-z]+, ([0-9]+) signals over ([0-9]+) samples, ([0-9]+) with X or Z$'
    local summary
    summary=$(grep -E "$pattern" "$log")
    if [ $status -ne 0 ] || ! grep -qx "reset_x: end" "$log" || ! [[ $summary =~ $pattern ]]; then
        echo "reset_x: $name ($source) FAIL, simulation did not reach its end (exit $status), see $log"
        failed=1
    elif [ "${BASH_REMATCH[1]}" -eq 0 ] || [ "${BASH_REMATCH[2]}" -eq 0 ] || [ "${BASH_REMATCH[3]}" -ne 0 ]; then
        echo "reset_x: $name ($source) FAIL"
        failed=1
    else
        echo "reset_x: $name ($source) PASS"
    fi
}

if [ -n "$slice_netlist" ]; then
    run slice "$slice_netlist" "$slice_netlist"
else
    mapfile -t slice_rtl < <(rtl_files designs/dpe_slice.json)
    run slice "RTL${rtl_dir:+ from $rtl_dir}" "${slice_rtl[@]}"
fi

if [ -n "$top_netlist" ]; then
    run top "$top_netlist" "$top_netlist" "$slice_netlist"
elif [ -z "$slice_netlist" ]; then
    mapfile -t top_rtl < <(rtl_files design.json)
    run top "RTL${rtl_dir:+ from $rtl_dir}" "${top_rtl[@]}"
fi

exit $failed
