#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

good=${1:-build/handoff}
out=${2:-build/checks/handoff_bad}
for level in dpe_slice dpe_top; do
    if [ ! -d "$good/$level" ]; then
        echo "handoff_bad_inputs: FAIL, $good/$level is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

failed=0
# Each case is a linked copy of the good hand-off with one file rewritten.
prepare() {
    cp -rl "$good" "$out/$1"
}

rewrite() {
    local file=$1
    shift
    "$@" "$file" >"$file.new" && rm "$file" && mv "$file.new" "$file"
}

check() {
    local name=$1 target=$2 pattern=$3
    make --no-print-directory "$target" HANDOFF="$out/$name" >"$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "handoff_bad_inputs: $name FAIL, $target passed"
        failed=1
    elif ! grep -qE "$pattern" "$out/$name.log"; then
        echo "handoff_bad_inputs: $name FAIL, no line matching '$pattern', see $out/$name.log"
        failed=1
    else
        echo "handoff_bad_inputs: $name failed as expected: $(grep -m1 -E "$pattern" "$out/$name.log")"
    fi
}

# CONSTRAINTS
prepare sdc_unmatched
rewrite "$out/sdc_unmatched/dpe_top/dpe_top_func.sdc" sed 's/u_slice\*\/walk_req_tag\[4\]/u_slice*\/walk_req_tag[9]/'
check sdc_unmatched handoff-check-sdc 'does not read cleanly'

prepare sdc_reference
rewrite "$out/sdc_reference/dpe_top/dpe_top_func.sdc" sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/'
check sdc_reference handoff-check-sdc 'STA-0130|does not read cleanly'

prepare sdc_mode
rm "$out/sdc_mode/dpe_slice/dpe_slice_shift.sdc"
cp constraints/dpe_slice.sdc "$out/sdc_mode/dpe_slice/dpe_slice_shift.sdc"
check sdc_mode handoff-check-sdc 'does not fix its mode to shift'

# NETLISTS
prepare netlist_cell
rewrite "$out/netlist_cell/dpe_slice/dpe_slice.v" sed '0,/ SDFHx[0-9]_ASAP7_75t_\([LRS]L*\) /s// SDFHx9_ASAP7_75t_\1 /'
check netlist_cell handoff-check-netlist 'ERROR'

prepare netlist_port
rewrite "$out/netlist_port/dpe_top/dpe_top.v" sed '0,/\.bist_done(/s//.bist_finished(/'
check netlist_port handoff-check-netlist 'does not have a port named|ERROR'

# VIEWS
prepare lef_pin
rewrite "$out/lef_pin/dpe_top/dpe_top.lef" sed 's/^  PIN tdo$/  PIN tdo_out/; s/^  END tdo$/  END tdo_out/'
check lef_pin handoff-check-views 'FAIL +lef-pins'

prepare liberty_cut
rewrite "$out/liberty_cut/dpe_slice/dpe_slice_fast.lib" head -c 200000
check liberty_cut handoff-check-views 'FAIL +liberty-fast|Error'

prepare spef_missing
rm "$out/spef_missing/dpe_slice/dpe_slice.spef"
check spef_missing handoff-check-views 'dpe_slice.spef is missing'

exit $failed
