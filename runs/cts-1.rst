========================================
cts-1: first clock tree and global route
========================================

The first pass of the stages after placement, on a placed database of the
place-3 design (RTL and functional SDC of commit e059eee), with drafts of
the scan, clock tree and routing scripts that are now in flow/. The scripts
changed again after this run, so its figures describe the drafts, not the
committed scripts exactly. Detailed routing was started after it and had not
finished when these notes were written.

Clock report (``scripts/clock_report.tcl``, placement parasitics, late
arrivals of the rising edge at register clock pins, ps)::

    corner slow
    FAIL insertion clk_dpd   5410 sinks, min 305.2, mean 326.0, max 431.2, target 350
    FAIL skew      clk_dpd  126.0 across its sinks, target 80
    PASS insertion clk_half   744 sinks, min 325.3, mean 337.4, max 355.3, target 420
    PASS insertion clk_qtr   2205 sinks, min 355.2, mean 382.1, max 412.8, target 420
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 41.0
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 75.3
    corner fast
    PASS insertion clk_dpd   5410 sinks, min 198.0, mean 212.6, max 294.2, target 350
    FAIL skew      clk_dpd  96.1 across its sinks, target 80
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 57.1

The divided clocks and every crossing between clk_dpd and a divided clock
meet their targets at both corners. clk_dpd itself misses at SS, by 81 ps of
insertion at its latest sink and 46 ps of skew. The tree is balanced against
the divided branches, so the latest clk_dpd sinks are the ones behind clock
gates; we have not yet split which gates or macros set the maximum.

Hold repair after the tree inserted 4,082 buffers. Global routing then had
no overflow (16.5% of the resources used, 637,913 um of wire) and no antenna
violation. After its timing repair::

    [INFO RSZ-0094] Found 601 endpoints with setup violations.
      WNS -96.3 ps, TNS -25,045 ps; worst endpoint u_capture.u_supply_packer.hold[12]/SE
    [INFO RSZ-0032] Inserted 198 hold buffers.
    Design area 21211 um^2 54% utilization.

The worst endpoints are scan enable pins. In functional mode ``scan_en`` is
timed as an input at a fifth of the clk_dpd period and reaches every scan
flop, so the first thing to try is the functional SDC holding ``scan_en`` at
0, as it now holds ``test_mode``, and checking the remaining endpoints. Not
checked in this run: extracted timing, FF setup and hold after routing,
IR drop, DRC, LVS and the scan shift simulation on the stitched netlist.
