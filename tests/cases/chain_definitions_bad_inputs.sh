#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

chains=${1:-build/dpe_top/scan_chains.txt}
netlist=${2:-build/dpe_top/final.v}
slice_netlist=${3:-build/dpe_slice/final.v}
out=${4:-build/checks/chain_definitions_bad}
for file in "$chains" "$netlist" "$slice_netlist"; do
    if [ ! -f "$file" ]; then
        echo "chain_definitions_bad_inputs: FAIL, $file is missing"
        exit 1
    fi
done
rm -rf "$out"
mkdir -p "$out"

failed=0
check() {
    local name=$1 pattern=$2
    shift 2
    python3 scripts/chain_definitions.py --chains "$out/$name.txt" --netlist "$netlist" --slice-netlist "$slice_netlist" \
        --stil "$out/$name.stil" --table "$out/$name.table" --cells "$out/$name.cells" "$@" >"$out/$name.log" 2>&1
    local status=$?
    if [ $status -eq 0 ]; then
        echo "chain_definitions_bad_inputs: $name FAIL, the writer passed"
        failed=1
    elif [ -e "$out/$name.stil" ]; then
        echo "chain_definitions_bad_inputs: $name FAIL, the writer left $out/$name.stil"
        failed=1
    elif ! grep -qE "$pattern" "$out/$name.log"; then
        echo "chain_definitions_bad_inputs: $name FAIL, no line matching '$pattern', see $out/$name.log"
        failed=1
    else
        echo "chain_definitions_bad_inputs: $name failed as expected: $(grep -m1 -E "$pattern" "$out/$name.log")"
    fi
}

# DAMAGED LISTS
sed '5a\  this line is no entry' "$chains" >"$out/parse.txt"
check parse 'does not parse'

sed '0,/^chain 0 \([0-9]*\) flops$/s//chain 0 1 flops/' "$chains" >"$out/count.txt"
check count 'lists [0-9]+ flops, its header 1'

sed 's/^chain 3 /chain 4 /' "$chains" >"$out/order.txt"
check order 'chain 4 out of order'

sed '$d' "$chains" >"$out/truncated.txt"
check truncated 'ends without scan_out'

# The first top flop of chain 1 also takes the place of chain 2's first.
awk '/^chain / { chain = $2 } chain == 1 && /^  u_/ && taken == "" { taken = $0 }
     chain == 2 && /^  u_/ && !done { print taken; done = 1; next } { print }' "$chains" >"$out/twice.txt"
check twice 'lies on chains'

awk '/^chain 15 /{ stop = 1 } !stop' "$chains" >"$out/missing_chain.txt"
check missing_chain 'holds 15 chains, not 16'

awk '!done && /^  u_/ { sub(/^  u_/, "  v_"); done = 1 } { print }' "$chains" >"$out/unknown_cell.txt"
check unknown_cell 'is no SDFH cell in the netlist'

sed '0,/slice_out u_slice0\/scan_out\[0\]/s//slice_out u_slice1\/scan_out[0]/' "$chains" >"$out/slice_ends.txt"
check slice_ends 'does not match the chain.s slice_in'

: >"$out/empty.txt"
check empty 'is missing or empty'

cp "$chains" "$out/no_netlist.txt"
check no_netlist 'is missing' --netlist "$out/absent.v"

exit $failed
