#!/bin/bash
# Repair bench on a gate-level netlist in Verilator
#
# usage: tests/cases/repair/run.sh [--broken] [NETLIST]
#
# NETLIST defaults to the final netlist that sign-off reads. Every run of the repair bench in
# signoff/urmia_dpd.toml is simulated in a fresh process, with every register at zero.
# --broken simulates a copy of the netlist in which the hresetn sample flop of the AHB slave
# (u_clock_reset.hresetn_level) has its D input tied high, so the slave never sees the pin low.
# The run reset_low must then fail, and the script exits 0 only if it does.
set -euo pipefail
cd "$(dirname "$0")/../../.."

variant=plain
if [ "${1:-}" = "--broken" ]; then
    variant=broken
    shift
fi
if [ $# -gt 1 ]; then
    echo "usage: $0 [--broken] [NETLIST]" >&2
    exit 2
fi
netlist=${1:-build/flow/results/asap7/urmia_dpd/eco/6_final.v}
work=build/repair/$variant
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
config=signoff/urmia_dpd.toml
top=urmia_dpd_repair_tb

# Wall-clock limit of each run. A run takes seconds on the synthesized netlist, and the
# bench's own watchdog stops a hung run at 400 us of simulated time at most.
run_timeout=600

for tool in python3 yosys verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "repair: FAIL, no $tool" >&2
        exit 1
    fi
done
for file in "$netlist" "$config"; do
    if [ ! -f "$file" ]; then
        echo "repair: FAIL, no $file" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Bench files, timescale, macro models and runs from the sign-off configuration
status=0
python3 - "$config" "$top" > "$work/bench.txt" << 'EOF' || status=$?
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
benches = [bench for bench in config.get("extra_bench", []) if bench.get("top") == sys.argv[2]]
if len(benches) != 1:
    sys.exit(f"{len(benches)} extra_bench entries with top {sys.argv[2]}")
bench = benches[0]
if not bench.get("plusargs"):
    sys.exit(f"no plusargs for {sys.argv[2]}")
print("timescale\t" + bench.get("timescale", "1ns/1ps"))
for macro in config.get("macro", []):
    for model in macro["model"]:
        print("file\t" + model)
for file in bench["files"]:
    print("file\t" + file)
for plusargs in bench["plusargs"]:
    print("run\t" + plusargs)
EOF
if [ $status -ne 0 ]; then
    echo "repair: FAIL, could not read the runs of $top from $config" >&2
    exit 1
fi
timescale=$(awk -F'\t' '$1 == "timescale" { print $2 }' "$work/bench.txt")
mapfile -t bench_files < <(awk -F'\t' '$1 == "file" { print $2 }' "$work/bench.txt")
mapfile -t runs < <(awk -F'\t' '$1 == "run" { print $2 }' "$work/bench.txt")
echo "repair: ${#runs[@]} runs of $top from $config on $netlist"

if [ "$variant" = broken ]; then
    # OpenROAD and Yosys both write the flop as an escaped identifier, with a suffix from
    # synthesis ($_DFF_P_), and the D pin may stand on the instance's first line.
    awk '
        $2 ~ /^\\u_clock_reset\.hresetn_level($|[$])/ && $3 ~ /^\(/ { inside = 1; name = $2; found++ }
        inside && /\.D\(/ { old = $0; sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)"); if ($0 != old) tied++ }
        inside && /\);[ \t]*$/ { inside = 0 }
        { print }
        END {
            if (found != 1 || tied != 1) {
                printf "%d instances named u_clock_reset.hresetn_level*, %d D inputs tied\n", found, tied > "/dev/stderr"
                exit 1
            }
            printf "%s\n", name > "/dev/stderr"
        }' "$netlist" > "$work/netlist.v" 2> "$work/broken.txt" || {
        cat "$work/broken.txt" >&2
        echo "repair: FAIL, could not tie the D input of u_clock_reset.hresetn_level" >&2
        exit 1
    }
    echo "repair: $(cat "$work/broken.txt") has its D input tied high in this copy, so reset_low must fail"
    netlist=$work/netlist.v
fi

# Cell models from the kit's Liberty. The reader leaves out the clock gates, which have
# their own model beside the scan shift simulation.
libraries=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{L,R,SL}VT_TT_nldm_*.lib)
TMPDIR=/tmp yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $(echo $libraries); write_verilog -noattr $work/cells.v" || {
    echo "repair: FAIL, the cell models were not written" >&2
    exit 1
}

# Filler, tap and decap cells are in the kit's LEF only. Each cell there with supply pins
# alone gets an empty module.
awk '
    $1 == "MACRO" { name = $2; pins = 0; supplies = 0 }
    $1 == "PIN" { pins++ }
    $1 == "USE" && ($2 == "POWER" || $2 == "GROUND") { supplies++ }
    name != "" && $1 == "END" && $2 == name { if (pins == supplies) print "module " name ";\nendmodule"; name = "" }
    ' "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef > "$work/physical.v"
if ! grep -q '^module TAPCELL_ASAP7_75t_R;' "$work/physical.v"; then
    echo "repair: FAIL, no filler or tap cells in the kit's LEF" >&2
    exit 1
fi
echo "repair: $(grep -c '^module' "$work/cells.v") cell models from Liberty, $(grep -c '^module' "$work/physical.v") physical cells from LEF"

started=$(date +%s)
verilator --binary --timing -j 4 --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    --Mdir "$work/obj" --top-module "$top" -o bench \
    "$work/cells.v" "$work/physical.v" tests/cases/scan/asap7_clock_gates.v "$netlist" \
    "${bench_files[@]}" > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "repair: FAIL, the simulation did not build" >&2
    exit 1
}
echo "repair: built in $(( $(date +%s) - started )) s"

# One process a run, so each starts from time zero with every register at zero. A failing
# run goes on to its end, so that the log holds every mismatch and not just the first.
failed=()
reset_low="no run"
reset_low_log=
for plusargs in "${runs[@]}"; do
    name=$(printf '%s' "$plusargs" | sed 's/^+//; s/ +/_/g; s/[=,]/-/g')
    log=$work/$name.log
    started=$(date +%s)
    status=0
    timeout "$run_timeout" "$work/obj/bench" +verilator+rand+reset+0 +verilator+error+limit+1000000 $plusargs \
        > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - started ))

    # Every check of the bench and of its bus master ends in $error.
    errors=$(grep -c 'Assertion failed in' "$log" || true)
    first=$(sed -n '/Assertion failed in/ { s/^.*Assertion failed in [^ ]*: //p; q }' "$log")
    if [ $status -eq 0 ] && [ "$errors" -eq 0 ] && ! grep -q '%Error' "$log" &&
        [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" = "BENCH PASS" ]; then
        result=PASS
    elif [ $status -eq 124 ]; then
        result="FAIL, timed out after $run_timeout s"
    elif [ "$errors" -gt 0 ]; then
        result="FAIL, checks failed: $errors, the first: $first"
    else
        result="FAIL, no bench result, exit status $status"
    fi
    echo "repair: $plusargs: $result ($seconds s)"
    if [ "$result" != PASS ]; then
        failed+=("[$plusargs]")
    fi
    if [[ " $plusargs " == *" +test=reset_low "* ]]; then
        reset_low=$result
        reset_low_log=$log
    fi
done

if [ ${#failed[@]} -eq 0 ]; then
    echo "repair: PASS"
else
    echo "repair: FAIL in ${#failed[@]} of ${#runs[@]} runs: ${failed[*]}"
fi

if [ "$variant" = plain ]; then
    if [ ${#failed[@]} -ne 0 ]; then
        exit 1
    fi
    exit 0
fi

# Only a mismatch that the bench reports in reset_low counts here. A run that timed out,
# crashed, ran into the watchdog or failed on the bus master's protocol check alone decides
# nothing.
mismatch=
if [ "$reset_low" != PASS ] && [ -n "$reset_low_log" ]; then
    mismatch=$(awk '/^MISMATCH/ && !/watchdog/ { print; exit }' "$reset_low_log")
fi
if [ -n "$mismatch" ]; then
    echo "repair broken: reset_low failed with the D input of hresetn_level tied high, as it must"
    echo "repair broken: $mismatch"
    exit 0
fi
echo "repair broken: reset_low gave \"$reset_low\" with the D input of hresetn_level tied high" >&2
exit 1
