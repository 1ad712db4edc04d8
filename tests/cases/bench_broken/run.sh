#!/bin/bash
# Main bench on damaged copies of the RTL, each of which one named check must catch
#
# usage: tests/cases/bench_broken/run.sh [clean] [CASE...]
#
# The copies are built with SYNTHESIS defined, which leaves out the RTL's own assertions, so that
# each fault is caught by the bench and not by an assertion beside it.
set -euo pipefail
cd "$(dirname "$0")/../../.."

root=build/bench_broken
known="clean okay_late slow_reset_notice tx_ready envelope_reset host_reset_response host_reset_table_select corr_sum_guard"
selected=("$@")
for name in "${selected[@]}"; do
    if ! grep -qw -- "$name" <<< "$known"; then
        echo "bench-broken: FAIL, no case $name (cases: $known)"
        exit 1
    fi
done
failures=0
started=$(date +%s)

# Sources and clock period from design.json
design_files=$(perl -MJSON::PP -0777 -ne '
    my $design = decode_json($_);
    print join(" ", @{$design->{files}}), "\n";
    print join(" ", @{$design->{bench}{files}}), "\n";
    print $design->{clocks}[0]{period_ns}, "\n";' design.json)
rtl_files=$(sed -n 1p <<< "$design_files")
bench_files=$(sed -n 2p <<< "$design_files")
period_ns=$(sed -n 3p <<< "$design_files")

wanted() {
    [ ${#selected[@]} -eq 0 ] && return 0
    local name
    for name in "${selected[@]}"; do
        [ "$name" = "$1" ] && return 0
    done
    return 1
}

build_copy() {
    local work=$1
    local copied=()
    local file
    for file in $rtl_files; do
        copied+=("$work/$file")
    done
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DSYNTHESIS \
        --x-initial unique --x-assign unique -j 4 \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0 OPT_SLOW=-O0" \
        --Mdir "$work/obj" --top-module urmia_dpd_tb -o bench \
        "${copied[@]}" $bench_files tb/models/*.v > "$work/build.log" 2>&1
}

run_bench() {
    local work=$1
    local log=$2
    shift 2
    timeout 600 "$work/obj/bench" +verilator+seed+1 "$@" "+period_ns=$period_ns" > "$log" 2>&1 || true
}

# Fresh copy of rtl/ with one perl substitution in FILE, which must match exactly once
make_copy() {
    local work=$1
    local file=$2
    local edit=$3
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    if [ -z "$file" ]; then
        return 0
    fi
    local count
    count=$(EDIT="$edit" perl -0777 -i -pe '$n += eval "$ENV{EDIT}"; END { print STDERR $n + 0 }' \
        "$work/rtl/$file" 2>&1 >/dev/null)
    if [ "$count" != 1 ]; then
        echo "bench-broken: MISS $(basename "$work"), the edit matched $count times in $file"
        return 1
    fi
    diff -u "rtl/$file" "$work/rtl/$file" > "$work/edit.diff" || true
}

# CASE FILE EDIT MESSAGE ORDER PLUSARGS...
# ORDER is "first" when the check must report first, or "later" when another check reports
# before it; a later case runs on past the first mismatch.
bench_case() {
    local name=$1
    local file=$2
    local edit=$3
    local message=$4
    local order=$5
    shift 5
    wanted "$name" || return 0
    local work=$root/$name
    local log=$work/sim.log
    if ! make_copy "$work" "$file" "$edit"; then
        failures=$((failures + 1))
        return 0
    fi
    if ! build_copy "$work"; then
        echo "bench-broken: MISS $name, the copy did not build ($work/build.log)"
        failures=$((failures + 1))
        return 0
    fi
    if [ "$order" = later ]; then
        run_bench "$work" "$log" +verilator+error+limit+100 "$@"
    else
        run_bench "$work" "$log" "$@"
    fi

    local first
    local hit
    first=$(grep -m 1 '^MISMATCH' "$log" | sed 's/^MISMATCH at [0-9.]* ns, cycle [0-9]*: //' || true)
    hit=$(grep '^MISMATCH' "$log" | grep -m 1 -E -- "$message" | sed 's/^MISMATCH at [0-9.]* ns, cycle [0-9]*: //' || true)
    if grep -q '^BENCH PASS' "$log"; then
        echo "bench-broken: MISS $name, the bench passed ($log)"
        failures=$((failures + 1))
    elif [ -z "$hit" ]; then
        echo "bench-broken: MISS $name, no mismatch matches '$message'; first: ${first:-none} ($log)"
        failures=$((failures + 1))
    elif [ "$order" = first ] && [ "$hit" != "$first" ]; then
        echo "bench-broken: MISS $name, '$first' reported before '$hit' ($log)"
        failures=$((failures + 1))
    elif [ "$order" = first ]; then
        echo "bench-broken: caught $name: $hit"
    else
        echo "bench-broken: caught $name: $hit (reported after: $first)"
    fi
}

# Unchanged copy
if wanted clean; then
    make_copy "$root/clean" "" ""
    if ! build_copy "$root/clean"; then
        echo "bench-broken: FAIL, the unchanged copy did not build ($root/clean/build.log)"
        exit 1
    fi
    for run in "+test=reset_dpd +seed=8" "+test=reset_host +seed=9"; do
        log=$root/clean/$(tr -d '+' <<< "$run" | tr ' ' ',').log
        run_bench "$root/clean" "$log" $run
        if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q '^MISMATCH' "$log"; then
            echo "bench-broken: FAIL, the unchanged copy fails $run ($log)"
            failures=$((failures + 1))
        else
            echo "bench-broken: unchanged copy passes $run"
        fi
    done
fi

# An aborted access answered OKAY. The abort clears the pending access without ending it, so the
# record write is answered from the hclk side once it sees the family out of service.
bench_case okay_late dpd_host_sequencer.sv \
    's/end else if \(access_active && \(sender_done \|\| sender_aborted\)\) begin/end else if (access_active \&\& sender_done) begin/' \
    'ENV_DELAY write cut by rst_n at \+[0-9.]+ ns ended OKAY [0-9.]+ ns after rst_n fell' later \
    +test=reset_dpd +seed=8

# Every synchronizer one stage longer, so the hclk side learns of rst_n too late
bench_case slow_reset_notice dpd_sync_bit.sv \
    's/parameter int STAGES = 2/parameter int STAGES = 3/' \
    'ENV_DELAY write cut by rst_n at \+[0-9.]+ ns ended in ERROR [0-9.]+ ns after rst_n fell' first \
    +test=reset_dpd +seed=8

# tx_ready rises only while copy 0 is live, and reset_dpd replays TABLE_SELECT = 1
bench_case tx_ready dpd_datapath.sv \
    's/\(tx_ready \| \(phase == 2.d3\)\)/(tx_ready | (phase == 2\x27d3 \&\& !cfg_table_select))/' \
    'tx_ready did not rise after STATUS\.ready' first \
    +test=reset_dpd +seed=8

# Envelope output register cleared asynchronously by the family reset
bench_case envelope_reset dpd_env_delay.sv \
    's/always_ff \@\(posedge clk_half\)( begin\n    if \(rst_sync\) begin\n      env_data)/always_ff \@(posedge clk_half or posedge rst_sync)$1/' \
    'envelope output changed in reset with no env_clk edge' first \
    +test=reset_dpd +seed=8

# A transfer taken while hrst is asserted is decoded as a sub-word access
bench_case host_reset_response dpd_ahb_slave.sv \
    's/(access_word <= ahb_hsize == 3.d2 && ahb_haddr\[1:0\] == 2.d0);/$1 \&\& !hrst;/' \
    'read of 0x[0-9a-f]+ in the first cycle after hresetn got response 1' first \
    +test=reset_host +seed=9

# The address phase of a transfer taken while hrst is asserted is not registered, so the access
# uses the address of the transfer before it
bench_case host_reset_table_select dpd_ahb_slave.sv \
    's/if \(bus_ready && transfer\) begin/if (bus_ready \&\& transfer \&\& !hrst) begin/' \
    'TABLE_SELECT reads [0-9]+ after hresetn, expected 1' first \
    +test=reset_host +seed=9

# CORR_SUM reads return 0
bench_case corr_sum_guard dpd_command_receiver.sv \
    's/reply_data_next = command_address\[2\] \? \{\{16\{sum\[47\]\}\}, sum\[47:32\]\} : sum\[31:0\];/reply_data_next = 32\x27d0;/' \
    'the pass before the reset left every CORR_SUM word at 0' first \
    +test=reset_dpd +seed=8

elapsed=$(( $(date +%s) - started ))
if [ "$failures" -ne 0 ]; then
    echo "bench-broken: FAIL, $failures of the cases missed, ${elapsed} s"
    exit 1
fi
echo "bench-broken: PASS, every case caught by its check, ${elapsed} s"
