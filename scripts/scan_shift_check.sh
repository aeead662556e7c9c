#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 [--db FILE | --netlist FILE] [--chains FILE] [--out DIR]" >&2
    exit 2
}

db=build/dpe_slice/placed.odb
netlist=""
chains=build/dpe_slice/scan_chains.txt
out=build/checks/scan_shift
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case "$1" in
        --db) db=$2 ;;
        --netlist) netlist=$2 ;;
        --chains) chains=$2 ;;
        --out) out=$2 ;;
        *) usage ;;
    esac
    shift 2
done

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

for tool in iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$chains" ] || fail "$chains is missing"
rm -rf "$out"
mkdir -p "$out/cells"

# NETLIST
if [ -z "$netlist" ]; then
    command -v openroad >/dev/null || fail "openroad not found"
    [ -f "$db" ] || fail "$db is missing"
    netlist=$out/dpe_slice.v
    cat >"$out/write_netlist.tcl" <<EOF
read_db $db
write_verilog $netlist
EOF
    timeout 300 openroad -exit -no_init -threads 1 "$out/write_netlist.tcl" >"$out/openroad.log" 2>&1 ||
        fail "openroad did not write the netlist, see $out/openroad.log"
fi
[ -s "$netlist" ] || fail "$netlist is missing or empty"

# CHAIN FILE
# Each chain is a header line "chain N COUNT flops" and then one line a cell,
# with "lockup" before the name of a lockup latch.
awk '
    /^chain [0-9]+ [0-9]+ flops$/ {
        if (chain != "")
            print chain, count, listed, lockups
        chain = $2
        count = $3
        listed = 0
        lockups = 0
        next
    }
    chain != "" && /^  lockup [^ ]+$/ { lockups++; next }
    chain != "" && /^  [^ ]+$/ { listed++; next }
    { print "unparsed line " NR ": " $0; unparsed = 1; exit 1 }
    END { if (chain != "" && !unparsed) print chain, count, listed, lockups }
' "$chains" >"$out/chains.txt" || fail "$chains: $(tail -n 1 "$out/chains.txt")"

file_flops=0
file_lockups=0
plusargs=()
index=0
while read -r chain count listed lockups; do
    [ "$chain" = "$index" ] || fail "$chains lists chain $chain where chain $index was expected"
    [ "$count" = "$listed" ] || fail "$chains: chain $chain says $count flops and lists $listed"
    plusargs+=("+length$chain=$count")
    file_flops=$((file_flops + count))
    file_lockups=$((file_lockups + lockups))
    index=$((index + 1))
done <"$out/chains.txt"
[ "$index" -eq 2 ] || fail "$chains has $index chains, the slice has 2"

# Lockup latches are transparent while their clock is low and add no cycle,
# so the shift length of a chain is its flop count.
netlist_flops=$(grep -cE '^\s*SDFH\w+\s' "$netlist")
netlist_lockups=$(grep -cE '^\s*DLL\w+\s' "$netlist")
[ "$netlist_flops" -eq "$file_flops" ] || fail "the netlist has $netlist_flops scan flops, $chains lists $file_flops"
[ "$netlist_lockups" -eq "$file_lockups" ] || fail "the netlist has $netlist_lockups lockup latches, $chains lists $file_lockups"
echo "scan_shift: $file_flops scan flops and $file_lockups lockup latches in $index chains"

# CELL MODELS
# The kit ships Verilog for RVT only. LVT and SLVT copies are made here with
# the module names renamed, since the cells differ only in timing.
cell_dir=${FLOW_HOME:?is not set}/platforms/asap7/verilog/stdcell
libraries=(-l models/fakeram7_64x256.v -l models/fakeregfile_128x64.v)
for file in asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
            asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
            asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v; do
    [ -f "$cell_dir/$file" ] || fail "$cell_dir/$file is missing"
    libraries+=(-l "$cell_dir/$file")
    for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cell_dir/$file" >"$out/cells/${file%.v}_$vt.v"
        libraries+=(-l "$out/cells/${file%.v}_$vt.v")
    done
done

# SIMULATION
for file in tests/cases/scan_shift_slice.v models/fakeram7_64x256.v models/fakeregfile_128x64.v; do
    [ -f "$file" ] || fail "$file is missing"
done
timeout 600 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_slice tests/cases/scan_shift_slice.v "$netlist" \
    "${libraries[@]}" >"$out/compile.log" 2>&1 || fail "compile error, see $out/compile.log"

timeout 900 vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" >"$out/simulation.log" 2>&1
status=$?
grep "^scan_shift: " "$out/simulation.log" | grep -v "^scan_shift: end$"
if [ $status -ne 0 ] || ! grep -qx "scan_shift: end" "$out/simulation.log"; then
    fail "simulation did not reach its end (exit $status), see $out/simulation.log"
fi

pattern='^scan_shift: chain ([0-9]+) length ([0-9]+) measured (-?[0-9]+), ([0-9]+) mismatches, ([0-9]+) unknown over ([0-9]+) cycles$'
results=0
failed=0
while read -r line; do
    [[ $line =~ $pattern ]] || continue
    results=$((results + 1))
    if [ "${BASH_REMATCH[3]}" -ne "${BASH_REMATCH[2]}" ] || [ "${BASH_REMATCH[4]}" -ne 0 ] ||
            [ "${BASH_REMATCH[5]}" -ne 0 ] || [ "${BASH_REMATCH[6]}" -eq 0 ]; then
        failed=1
    fi
done <"$out/simulation.log"
[ "$results" -eq "$index" ] || fail "$results chain results in $out/simulation.log for $index chains"
[ "$failed" -eq 0 ] || fail "a chain shifted wrongly"
echo "scan_shift: PASS"
