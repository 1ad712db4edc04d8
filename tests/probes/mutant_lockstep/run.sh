#!/bin/bash
# Probe: can any output port of urmia_dpd tell a mutant of the RTL from the RTL as it is?
#
# usage: tests/probes/mutant_lockstep/run.sh [MUTANT]     (default: command_address)
#
# Builds each bench in Verilator with a second copy of the RTL, every module renamed and one
# mutant applied, bound beside dut with the same inputs (lockstep.sv), runs every plusargs
# entry of the bench, and compares all output ports of both copies half way through each
# half period of clk_dpd and hclk. MUTANT is command_address, command_write, command_data,
# command_gen or reply_data (that register of the command receiver loads in every cycle),
# dac_i (the DAC register takes the sample without its valid), or none for an unchanged
# copy. LOCKSTEP_WORK sets the work folder (default build/probes/mutant_lockstep),
# LOCKSTEP_BENCHES the benches (default "ctrl repair main") and LOCKSTEP_PLUSARGS adds
# plusargs to every run. Exit status 0 means that no port differed, 2 that one did, and 1
# that the probe could not build, run or parse.
set -euo pipefail
cd "${0%/*}/../../.."

mutant=${1:-command_address}
work=${LOCKSTEP_WORK:-build/probes/mutant_lockstep}
benches=(${LOCKSTEP_BENCHES:-ctrl repair main})
extra=(${LOCKSTEP_PLUSARGS:-})
run_limit=${LOCKSTEP_TIMEOUT:-600}
for tool in python3 verilator make timeout sed diff; do
    if ! command -v "$tool" > /dev/null; then
        echo "mutant_lockstep: FAIL, no $tool" >&2
        exit 1
    fi
done

# Mutants
case "$mutant" in
    command_address | command_write | command_data | command_gen | reply_data)
        module=dpd_command_receiver
        source=cmd_${mutant#command_}
        condition="state == IDLE && request_sync"
        if [ "$mutant" = reply_data ]; then
            source=reply_data_next
            condition=reply_load
        fi
        mutated="    $mutant <= $source;"
        edit="/^      $mutant <= $source;\$/d; s/^    if \($condition\) begin\$/$mutated\n&/"
        ;;
    dac_i)
        module=dpd_combiner
        mutated="      dac_i <= output_i;"
        edit="s/^      dac_i <= output_valid \\? output_i : 16'h0000;\$/$mutated/"
        ;;
    none)
        ;;
    *)
        echo "mutant_lockstep: FAIL, unknown mutant $mutant" >&2
        exit 1
        ;;
esac

mkdir -p "$work"
work=$(cd "$work" && pwd)/$mutant
rm -rf "$work"
mkdir -p "$work/rtl"

# Benches, macro models and the RTL file list, as the sign-off configuration names them
python3 - signoff/urmia_dpd.toml design.json "$work" << 'PY'
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
with open(sys.argv[2]) as handle:
    design = json.load(handle)
work = sys.argv[3]
models = [model for macro in config.get("macro", []) for model in macro["model"]]
with open(f"{work}/models.txt", "w") as handle:
    handle.write("".join(f"{path}\n" for path in models))
with open(f"{work}/rtl.txt", "w") as handle:
    handle.write("".join(f"{path}\n" for path in design["files"]))
period = design["clocks"][0]["period_ns"]
benches = [design["bench"]] + config.get("extra_bench", [])
for bench in benches:
    name = bench["top"].removeprefix("urmia_dpd").removeprefix("_").removesuffix("tb").removesuffix("_") or "main"
    with open(f"{work}/{name}.top", "w") as handle:
        handle.write(bench["top"] + "\n")
    with open(f"{work}/{name}.files", "w") as handle:
        handle.write("".join(f"{path}\n" for path in bench["files"]))
    with open(f"{work}/{name}.runs", "w") as handle:
        handle.write("".join(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"]))
PY
mapfile -t models < "$work/models.txt"
mapfile -t rtl < "$work/rtl.txt"

# Renamed copy of the RTL
names=$(sed -n -E 's/^\s*(module|package)\s+(\w+).*/\2/p' "${rtl[@]}" | paste -sd '|')
copies=()
for file in "${rtl[@]}"; do
    copy="$work/rtl/mutant_$(basename "$file")"
    sed -E "s/\b($names)\b/mutant_\1/g" "$file" > "$copy"
    copies+=("$copy")
done
if grep -n -P "(?<!mutant_)\b($names)\b" "${copies[@]}" | grep -v -P '^\S+:\d+:\s*//'; then
    echo "mutant_lockstep: FAIL, the copy still names a module of the RTL" >&2
    exit 1
fi

# Mutant applied to the copy
if [ "$mutant" != none ]; then
    target="$work/rtl/mutant_$module.sv"
    cp "$target" "$work/unchanged.sv"
    sed -i -E -e "$edit" "$target"
    changed=$(diff "$work/unchanged.sv" "$target" | grep -c '^[<>]' || true)
    if [ "$changed" != 2 ] || ! grep -q -x -F "$mutated" "$target"; then
        echo "mutant_lockstep: FAIL, mutant $mutant did not apply to exactly one line of $module" >&2
        exit 1
    fi
    echo "mutant $mutant, applied to the copy of $module:"
    diff "$work/unchanged.sv" "$target" | sed 's/^/    /' || true
fi

# Benches
status=0
for bench in "${benches[@]}"; do
    if [ ! -f "$work/$bench.top" ]; then
        echo "mutant_lockstep: FAIL, no bench $bench in the sign-off configuration" >&2
        exit 1
    fi
    top=$(cat "$work/$bench.top")
    mapfile -t files < "$work/$bench.files"
    mapfile -t runs < "$work/$bench.runs"

    # Build
    mkdir -p "$work/$bench/obj"
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
            "-DLOCKSTEP_BENCH=$top" --Mdir "$work/$bench/obj" --cc --main --exe \
            --prefix Vprobe --top-module "$top" -o probe --x-initial unique \
            --x-assign unique -Itb -Irtl "${models[@]}" "${rtl[@]}" "${copies[@]}" "${files[@]}" \
            tests/probes/mutant_lockstep/lockstep.sv \
            > "$work/$bench.build.log" 2>&1 \
       || ! make -s -C "$work/$bench/obj" -f Vprobe.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
            >> "$work/$bench.build.log" 2>&1; then
        echo "mutant_lockstep: FAIL, bench $bench did not build (see $work/$bench.build.log)" >&2
        exit 1
    fi

    # Runs
    for index in "${!runs[@]}"; do
        plusargs=${runs[$index]}
        log="$work/$bench/run_$index.log"
        timeout "$run_limit" "$work/$bench/obj/probe" $plusargs +verilator+error+limit+100000 \
            "${extra[@]}" > "$log" 2>&1 || true
        result=0
        python3 - "$bench" "$plusargs ${extra[*]}" "$log" << 'PY' || result=$?
import re
import sys

bench, plusargs, path = sys.argv[1], " ".join(sys.argv[2].split()), sys.argv[3]
text = open(path).read()
summary = re.findall(r"^LOCKSTEP SUMMARY clk_dpd_cycles=(\d+) hclk_cycles=(\d+) env_clk_cycles=(\d+) "
                     r"samples=(\d+) mismatches=(\d+) first=(\S+)$", text, re.M)
if len(summary) != 1:
    print(f"mutant_lockstep: FAIL, {bench} {plusargs}: {len(summary)} summary lines in {path}", file=sys.stderr)
    sys.exit(1)
dpd, host, env, samples, mismatches, first = summary[0]
fields = re.findall(r"^LOCKSTEP FIELDS idle=(\d+) busy=(\d+)$", text, re.M)
if len(fields) != 1:
    print(f"mutant_lockstep: FAIL, {bench} {plusargs}: {len(fields)} command field lines in {path}", file=sys.stderr)
    sys.exit(1)
lines = text.splitlines()
errors = [line for line in lines if "%Error" in line]
copy_errors = len([line for line in errors if ".lockstep.copy." in line])
dut_errors = len(errors) - copy_errors
verdict = "BENCH PASS" if "BENCH PASS" in lines[-10:] and dut_errors == 0 else f"failed, {dut_errors} errors"
print(f"{bench} {plusargs}: {dpd} clk_dpd cycles, {host} hclk cycles, {env} env_clk cycles, "
      f"{samples} samples compared, {mismatches} with a difference; dut: {verdict}; "
      f"errors in the copy: {copy_errors}; receiver command fields differ in {fields[0][0]} samples "
      f"in IDLE and {fields[0][1]} in other states")
for line in lines:
    if line.startswith("LOCKSTEP MISMATCH") or line.startswith("LOCKSTEP PORT"):
        print("    " + line)
if int(samples) == 0 or int(dpd) == 0 or int(host) == 0:
    print(f"mutant_lockstep: FAIL, {bench} {plusargs}: nothing compared", file=sys.stderr)
    sys.exit(1)
if verdict != "BENCH PASS":
    print(f"mutant_lockstep: FAIL, {bench} {plusargs}: the bench did not pass on dut (see {path})", file=sys.stderr)
    sys.exit(1)
sys.exit(2 if int(mismatches) else 0)
PY
        if [ "$result" = 1 ] || [ "$result" -gt 2 ]; then
            status=1
        elif [ "$result" = 2 ] && [ "$status" = 0 ]; then
            status=2
        fi
    done
done
exit $status
