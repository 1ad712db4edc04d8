#!/bin/bash
# Probe: does a fall of rst_n at a given point of the repair bench's run rst_readback come
# before or after the end of the readback?
#
# usage: tests/probes/readback_end/run.sh [POINT ...]     (default: 95% 99% 100%)
#
# Builds the repair bench on rtl/ in Verilator with sequencer_probe.sv bound into the host
# sequencer, runs rst_readback once for each fall point (a count of hclk cycles after hresetn
# rose, or a percentage of the wait that the run measures), and prints for the readback that
# the fall meets: when rst_n fell, when the readback ended (READBACK to READY), when alive_ok
# fell and whether record_reset fired. The bench's own verdict is printed beside it. This is a
# probe, not a check: it fails only when it cannot build, run or parse.
set -euo pipefail
cd "$(dirname "$0")/../../.."

points=("$@")
if [ ${#points[@]} -eq 0 ]; then
    points=("95%" "99%" "100%")
fi
work=build/probes/readback_end
for tool in python3 verilator make timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "readback_end: FAIL, no $tool" >&2
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Macro models and the RTL file list, as the sign-off configuration names them
python3 - signoff/urmia_dpd.toml design.json > "$work/files.txt" << 'PY'
import json
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)
for macro in config.get("macro", []):
    for model in macro["model"]:
        print(model)
with open(sys.argv[2]) as handle:
    for name in json.load(handle)["files"]:
        print(name)
PY
mapfile -t files < "$work/files.txt"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
        --prefix Vprobe --top-module urmia_dpd_repair_tb -o probe --x-initial unique \
        --x-assign unique -Itb -Irtl "${files[@]}" tb/dpd_ahb_master.sv \
        tb/urmia_dpd_repair_tb.sv tests/probes/readback_end/sequencer_probe.sv \
        > "$work/build.log" 2>&1 \
   || ! make -s -C "$work/obj" -f Vprobe.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
    echo "readback_end: FAIL, the bench did not build (see $work/build.log)" >&2
    exit 1
fi

status=0
for point in "${points[@]}"; do
    log="$work/run_${point%\%}.log"
    timeout 600 "$work/obj/probe" +test=rst_readback "+fall=$point" +seed=29 > "$log" 2>&1 || true
    python3 - "$point" "$log" << 'PY' || status=1
import re
import sys

point, path = sys.argv[1], sys.argv[2]
text = open(path).read()
fell = re.search(r"^rst_n fell ([\d.]+) ns \((\d+) hclk cycles\) after hresetn rose", text, re.M)
if not fell:
    sys.exit(f"readback_end: FAIL, {point}: no fall of rst_n in {path}")
verdict = "BENCH PASS" if "BENCH PASS" in text else "bench failed: " + (
    re.search(r"^MISMATCH.*$", text, re.M).group(0) if re.search(r"^MISMATCH.*$", text, re.M) else "no verdict")
events = []
for line in text.splitlines():
    match = re.match(r"PROBE (\d+) (.*)$", line)
    if match:
        events.append((int(match.group(1)) / 1000.0, match.group(2)))
# The readback that the fall meets is the last one that starts before it: START (0) or
# OFFLINE (1) to READBACK (3)
starts = [n for n, (_, what) in enumerate(events) if re.match(r"state [01] 3 ", what)]
if len(starts) < 2:
    sys.exit(f"readback_end: FAIL, {point}: {len(starts)} readbacks in the probe's lines of {path}")
first = starts[-1]
start_ns = events[first][0]
ended = next((t for t, what in events[first:] if what.startswith("state 3 4 ")), None)
cut = next((t for t, what in events[first:] if what.startswith("state 3 1 ")), None)
alive = next((t for t, what in events[first:] if what.startswith("alive_ok 1 0 ")), None)
reset = next((t for t, what in events[first:] if what.startswith("record_reset ")), None)
if alive is None or (ended is None and cut is None):
    sys.exit(f"readback_end: FAIL, {point}: the probe's lines of {path} show no end of the readback")
def at(value):
    return "never" if value is None else f"{value - start_ns:.1f} ns"
print(f"{point}: rst_n fell {fell.group(2)} hclk cycles after hresetn rose; from the readback's start: "
      f"readback ended {at(ended)}, cut {at(cut)}, alive_ok fell {at(alive)}, record_reset {at(reset)}")
if ended is not None and ended < alive:
    print(f"{point}: the readback had ended {alive - ended:.1f} ns before alive_ok fell, so the record is kept")
else:
    print(f"{point}: the fall cut the readback")
print(f"{point}: {verdict}")
PY
done
exit $status
