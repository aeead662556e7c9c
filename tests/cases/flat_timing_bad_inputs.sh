#!/usr/bin/env bash
# Inputs that the flat timing check must fail: result lines from a stand-in for
# sta, and damaged copies of two run folders.
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 2 ]; then
    echo "usage: $0 TOP_RUN SLICE_RUN [OUT] [-- EXTRA ARGUMENTS FOR scripts/flat_timing.sh]" >&2
    exit 2
fi
top_run=$1
slice_run=$2
out=build/checks/flat_timing_bad
shift 2
if [ $# -gt 0 ] && [ "$1" != -- ]; then
    out=$1
    shift
fi
[ $# -gt 0 ] && [ "$1" = -- ] && shift
extra=("$@")
rm -rf "$out"
mkdir -p "$out"

failed=0
report() {
    local name=$1 pattern=$2 log=$3 status=$4
    if [ "$status" -eq 0 ]; then
        echo "flat_timing_bad_inputs: $name FAIL, the check passed"
        failed=1
    elif ! grep -qE "$pattern" "$log"; then
        echo "flat_timing_bad_inputs: $name FAIL, no line matching '$pattern', see $log"
        failed=1
    else
        echo "flat_timing_bad_inputs: $name failed as expected: $(grep -m1 -E "$pattern" "$log")"
    fi
}

# SESSION JUDGEMENT
# A stand-in for sta prints one result line with the slack given for its
# corner, so that the judgement of setup and hold in every session is tried
# without a layout. The clean line must pass.
stand_in=$out/stand_in
mkdir -p "$stand_in/bin" "$stand_in/run/layout" "$stand_in/run/parasitics"
touch "$stand_in/run/layout/final.v" "$stand_in/run/parasitics/SS.spef" "$stand_in/run/parasitics/FF.spef"
cat >"$stand_in/bin/sta" <<'END'
#!/usr/bin/env bash
slack=SLACK_${FLAT_TIMING_CORNER^^}
echo "flat_timing: result corner=$FLAT_TIMING_CORNER mode=$FLAT_TIMING_MODE cells=52000 clocks=propagated spef=read" \
    "${!slack} top_flops=9000 top_latency_ps=605.7/668.3/786.0 block_flops=41000" \
    "block_latency_ps=607.6/646.2/704.8 offset_ps=-22.1 skew_ps=254.9"
END
chmod +x "$stand_in/bin/sta"

judge() {
    local name=$1 pattern=$2 slow=$3 fast=$4
    local log=$out/$name.log
    PATH=$stand_in/bin:$PATH SLACK_SLOW=$slow SLACK_FAST=$fast bash scripts/flat_timing.sh \
        --top-run "$stand_in/run" --slice-run "$stand_in/run" --modes func --out "$out/$name" >"$log" 2>&1
    local status=$?
    if [ "$pattern" != PASS ]; then
        report "$name" "$pattern" "$log" $status
    elif [ $status -ne 0 ] || ! grep -q '^flat_timing: PASS$' "$log"; then
        echo "flat_timing_bad_inputs: $name FAIL, the clean line did not pass, see $log"
        failed=1
    else
        echo "flat_timing_bad_inputs: $name passed as expected"
    fi
}

clean='setup_wns_ps=1.4 setup_tns_ps=0.0 hold_wns_ps=6.3 hold_tns_ps=0.0'
clean+=' setup_into_ps=12.0 setup_out_ps=3.5 hold_into_ps=7.1 hold_out_ps=9.4'
judge clean_line PASS "$clean" "$clean"
judge hold_at_ss 'func slow FAIL, hold slack -9\.8 ps' \
    "${clean/hold_wns_ps=6.3 hold_tns_ps=0.0/hold_wns_ps=-9.8 hold_tns_ps=-41.2}" "$clean"
judge slice_hold_at_ss 'func slow FAIL, hold slack 6\.3 ps \(into slices -3\.1' \
    "${clean/hold_into_ps=7.1/hold_into_ps=-3.1}" "$clean"
judge setup_at_ff 'func fast FAIL, setup slack 1\.4 ps \(into slices 12\.0, out of slices -2\.0\)' \
    "$clean" "${clean/setup_out_ps=3.5/setup_out_ps=-2.0}"
judge no_hold_path 'func slow FAIL, no hold path found' "${clean/hold_out_ps=9.4/hold_out_ps=none}" "$clean"

# RUN FOLDERS
for file in "$top_run/layout/final.v" "$slice_run/layout/final.v" "$top_run/parasitics/SS.spef" \
        "$top_run/parasitics/FF.spef" "$slice_run/parasitics/SS.spef" "$slice_run/parasitics/FF.spef"; do
    if [ ! -f "$file" ]; then
        echo "flat_timing_bad_inputs: FAIL, $file is missing"
        exit 1
    fi
done

copy_run() {
    local from=$1 to=$2
    mkdir -p "$to/layout" "$to/parasitics"
    cp "$from/layout/final.v" "$to/layout/final.v"
    cp "$from/parasitics/SS.spef" "$from/parasitics/FF.spef" "$to/parasitics/"
}

# A copy of the top's run with 2000 SPEF capacitance units (2 nF in pF) added to every capacitance of one net.
load_net() {
    local net=$1 to=$2
    copy_run "$top_run" "$to"
    for corner in SS FF; do
        # A SPEF with a name map names the net by its index in *D_NET.
        awk -v net="$net" '
            /^\*NAME_MAP/ { in_map = 1; print; next }
            in_map && /^\*[0-9]+ / { mapped = $2; gsub(/\\/, "", mapped); names[$1] = mapped; print; next }
            in_map && !/^\*[0-9]+ / { in_map = 0 }
            /^\*D_NET / { name = ($2 in names) ? names[$2] : $2; gsub(/\\/, "", name); target = (name == net) }
            target && /^\*CAP/ { in_cap = 1; print; next }
            target && in_cap && /^\*/ { in_cap = 0 }
            target && in_cap && NF >= 3 { $NF = $NF + 2000 }
            { print }' "$top_run/parasitics/$corner.spef" >"$to/parasitics/$corner.spef"
    done
    if cmp -s "$top_run/parasitics/SS.spef" "$to/parasitics/SS.spef"; then
        echo "flat_timing_bad_inputs: FAIL, net $net not changed in the SPEF"
        exit 1
    fi
}

expect_fail() {
    local name=$1 pattern=$2
    shift 2
    bash scripts/flat_timing.sh "$@" --modes func "${extra[@]}" --out "$out/$name" >"$out/$name.log" 2>&1
    report "$name" "$pattern" "$out/$name.log" $?
}

# UNLINKED SLICE
# One copy instantiates a module that no netlist defines.
copy_run "$top_run" "$out/top_unlinked"
sed -i 's/^\( *\)dpe_slice \(\\\?u_slice3 \)/\1dpe_slice_old \2/' "$out/top_unlinked/layout/final.v"
if ! grep -q 'dpe_slice_old' "$out/top_unlinked/layout/final.v"; then
    echo "flat_timing_bad_inputs: FAIL, u_slice3 not found in $top_run/layout/final.v"
    exit 1
fi
expect_fail unlinked 'FAIL, unlinked design.*u_slice3' --top-run "$out/top_unlinked" --slice-run "$slice_run"

# MISSING SLICE NETLIST
mkdir -p "$out/slice_empty/parasitics"
cp "$slice_run/parasitics/SS.spef" "$slice_run/parasitics/FF.spef" "$out/slice_empty/parasitics/"
expect_fail missing_netlist 'FAIL, .*slice_empty/layout/final.v is missing' --top-run "$top_run" --slice-run "$out/slice_empty"

# SPEF WITHOUT SOME NETS
# Ten nets of the slice lose their parasitics, in all eight copies.
copy_run "$slice_run" "$out/slice_short_spef"
for corner in SS FF; do
    awk 'BEGIN { dropped = 0 }
         /^\*D_NET / { skip = (dropped < 10 && $2 !~ /clk/); if (skip) dropped++ }
         !skip { print }
         /^\*END/ { skip = 0 }' "$slice_run/parasitics/$corner.spef" >"$out/slice_short_spef/parasitics/$corner.spef"
done
expect_fail spef_coverage 'FAIL, missing SPEF coverage' --top-run "$top_run" --slice-run "$out/slice_short_spef"

# SLOW NET ACROSS THE BOUNDARY
# The top net into the first slice's in_valid gets 2 nF, which no setup budget survives.
net=$(grep -E '^ *\.in_valid\(' "$top_run/layout/final.v" | head -n 1 | sed -E 's/.*\.in_valid\((.*)\).*/\1/; s/ //g; s/^\\//')
if [ -z "$net" ]; then
    echo "flat_timing_bad_inputs: FAIL, no net on in_valid found in $top_run/layout/final.v"
    exit 1
fi
load_net "$net" "$out/top_heavy_net"
expect_fail negative_slack 'func slow FAIL, setup slack' --top-run "$out/top_heavy_net" --slice-run "$slice_run"

# LATE SLICE CLOCK
# Loading the clock net of the first slice delays its capture, so paths from
# the top into it miss hold at SS as well as at FF.
net=$(awk '/^ *dpe_slice \\?u_slice0 / { inside = 1 }
           inside && match($0, /\.clk\([^)]*\)/) { print substr($0, RSTART + 5, RLENGTH - 6); exit }
           inside && /\);/ { exit }' "$top_run/layout/final.v" | sed -E 's/ //g; s/^\\//')
if [ -z "$net" ]; then
    echo "flat_timing_bad_inputs: FAIL, no net on u_slice0/clk found in $top_run/layout/final.v"
    exit 1
fi
load_net "$net" "$out/top_late_clock"
expect_fail late_clock 'func slow FAIL, hold slack' --top-run "$out/top_late_clock" --slice-run "$slice_run"

if [ $failed -ne 0 ]; then
    echo "flat_timing_bad_inputs: FAIL"
    exit 1
fi
echo "flat_timing_bad_inputs: PASS, every damaged input failed"
