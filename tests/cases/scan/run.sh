#!/bin/bash
# Scan shift simulation of the stitched netlist in Verilator
#
# usage: tests/cases/scan/run.sh [--break-chain] [NETLIST [CHAINS]]
#
# NETLIST defaults to the final netlist and CHAINS to the stitching record beside it.
# --break-chain simulates a copy of the netlist in which one flop in the middle of chain 3
# has its scan input tied low. The simulation must then fail on chain 3 alone.
set -euo pipefail
cd "$(dirname "$0")/../../.."

variant=clean
if [ "${1:-}" = "--break-chain" ]; then
    variant=broken
    shift
fi
results=build/flow/results/asap7/urmia_dpd/base
netlist=${1:-$results/6_final.v}
chains=${2:-$(dirname "$netlist")/scan_chains.txt}
work=build/scan/$variant
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

for file in "$netlist" "$chains"; do
    if [ ! -f "$file" ]; then
        echo "scan: FAIL, no $file" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Chain lengths from the stitching record, flops only
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    count=$(awk -v c=$chain '$1 == c && $3 == "flop"' "$chains" | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "scan: FAIL, chain $chain has no flops in $chains" >&2
        exit 1
    fi
    lengths+=("+chain_length_$chain=$count")
done
echo "scan: chain lengths ${lengths[*]}"

if [ "$variant" = broken ]; then
    count=$(awk '$1 == 3 && $3 == "flop"' "$chains" | wc -l)
    victim=$(awk -v n=$((count / 2)) '$1 == 3 && $3 == "flop" && ++seen == n { print $4 }' "$chains")
    # The record holds the database's name, with escaped brackets. The netlist writes it
    # as an escaped identifier.
    identifier="\\$(printf '%s' "$victim" | sed 's/\\//g') "
    awk -v id="$identifier" '
        index($0, id) { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); tied++ }
        inside && /;[ \t]*$/ { inside = 0 }
        { print }
        END { if (tied != 1) exit 1 }' "$netlist" > "$work/netlist.v" || {
        echo "scan: FAIL, could not tie the scan input of $victim" >&2
        exit 1
    }
    echo "scan: $victim has its scan input tied low in this copy, so chain 3 must fail"
    netlist=$work/netlist.v
fi

# Cell models from the kit's Liberty; the reader leaves out the clock gates, which have
# their own model here.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib)
TMPDIR=/tmp yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $work/cells.v"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir "$work/obj" -o scan_shift \
    "$work/cells.v" tests/cases/scan/asap7_clock_gates.v tb/models/fakeram7_256x32.v \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$netlist" \
    tests/cases/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "scan: FAIL, the simulation did not build" >&2
    exit 1
}

timeout 1800 "$work/obj/scan_shift" "${lengths[@]}" | tee "$work/sim.log" || true
if [ "$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | tail -n 1 | cut -c1-9)" != "SCAN PASS" ]; then
    echo "scan: FAIL ($variant)" >&2
    exit 1
fi
echo "scan: PASS ($variant)"
