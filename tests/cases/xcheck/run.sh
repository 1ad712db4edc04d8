#!/bin/bash
# Four-state reset simulation of urmia_dpd in Icarus Verilog
#
# usage: tests/cases/xcheck/run.sh [--drop-reset]
#
# Simulates rtl/ with tests/cases/xcheck/urmia_dpd_xcheck_tb.sv and fails when an output is X or Z
# after the resets have acted, or when the simulation cannot be built or run.
# --drop-reset simulates a copy in build/xcheck/ whose data path gets no rst_sync. The check
# fails on that copy (tx_ready and dac_valid stay X), which shows that it can fail.
set -euo pipefail
cd "$(dirname "$0")/../../.."

variant=clean
if [ "${1:-}" = "--drop-reset" ]; then
    variant=drop_reset
elif [ $# -gt 0 ]; then
    echo "usage: $0 [--drop-reset]" >&2
    exit 2
fi

# XCHECK_RTL names another copy of the RTL, such as the patched one of an ECO.
rtl=${XCHECK_RTL:-rtl}
work=build/xcheck/${XCHECK_LABEL:-}$variant
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl"/*.sv "$work/rtl/"

# Icarus 13 cannot parse concurrent properties with implications, so the copy drops every
# concurrent assertion; they check nothing that this simulation is for.
removed=$(perl -0777 -i -pe '
    $n += s/(?:\b\w+\s*:\s*)?\bassert\s+property\b.*?\)\s*(?:else\s+\$\w+\s*\(.*?\)\s*)?;//gs;
    END { print STDERR $n + 0 }' "$work"/rtl/*.sv 2>&1 >/dev/null)
echo "xcheck: removed $removed concurrent assertions from the copy"

if [ "$variant" = drop_reset ]; then
    count=$(perl -0777 -i -pe '
        $n += s/(\bdpd_datapath\b[^;]*?\.rst_sync\s*\()\s*[\w\[\]]+\s*\)/${1}1'"'"'b0)/s;
        END { print STDERR $n + 0 }' "$work/rtl/urmia_dpd.sv" 2>&1 >/dev/null)
    if [ "$count" != 1 ]; then
        echo "xcheck: FAIL, could not tie off rst_sync of u_datapath (found $count)" >&2
        exit 1
    fi
    echo "xcheck: u_datapath gets no rst_sync in this copy, so the check must fail"
fi

packages=$(ls "$work"/rtl/*_pkg.sv 2>/dev/null || true)
modules=$(ls "$work"/rtl/*.sv | grep -v '_pkg\.sv$')
iverilog -g2012 -o "$work/sim" -s urmia_dpd_xcheck_tb $packages $modules tb/models/*.v \
    tests/cases/xcheck/urmia_dpd_xcheck_tb.sv 2>&1 | tee "$work/build.log"
if [ ! -x "$work/sim" ]; then
    echo "xcheck: FAIL, the simulation did not build" >&2
    exit 1
fi

timeout 900 vvp -n "$work/sim" | tee "$work/sim.log" || true
if [ "$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | tail -n 1)" != "XCHECK PASS" ]; then
    echo "xcheck: FAIL ($variant)" >&2
    exit 1
fi
echo "xcheck: PASS ($variant)"
