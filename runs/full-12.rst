=================================================================
full-12: the record reset on a cut readback, from an empty folder
=================================================================

full-12 lays out the RTL of commit c00c4e9, which resets the host record when
``rst_n`` cuts the readback after ``hresetn`` short. ``make signoff`` started
at 03:51 UTC on 2026-12-27 in a work tree of commit 70d7dee (RTL, constraints
and flow equal to those of the landing commit; only the repair bench and
documents differ), with ``build/`` linked to the empty folder
``/var/cache/urmia_r17`` and 8 threads pinned. full-11's release run, a CI
dry run and a gate-level run of the repair bench shared the machine during
its first stages.

Synthesis gave 101,390 cells in Yosys's count (full-9: 101,587 from the RTL
before the repair), and the floorplan kept the frozen outline.

First attempt: the tree stage's hold-setup check
------------------------------------------------

The tree stage stopped the run at 04:46::

    HOLD REPAIR cts fast exit setup_wns 246.9 setup_tns 0.0 hold_wns 7.2 hold_tns 0.0 hold_buffers 2548
    HOLD REPAIR cts slow entry setup_wns -76.7 setup_tns -6064.4 hold_wns 26.9 hold_tns 0.0 hold_buffers 2548
    hold setup check: SS WNS 0.6 -> -76.7 ps, TNS 0.0 -> -6064.4 ps
    hold setup check: FAIL

A timing session on ``cts_hold_fast.odb`` at SS showed every failing path
starting at ``scan_en`` and ending at the SE pin of a register of the hclk
record (``u_host.u_record.detrough[557]``, -76.7 ps). The flow's SDC leaves
``scan_en`` free and times it against clk_dpd, so these paths had the 1 ns
from a clk_dpd edge to the next hclk edge, less 150 ps of hclk uncertainty.
Hold repair at FF had put three buffers (``hold11497``, ``hold11486``,
``hold11498``, 89.5 ps at SS) on the trunk between the port and its input
buffer, for the scan-mode hold of registers that the tree clocks late. In
full-11 the same repair left the trunk bare. Neither sign-off mode has that
crossing: functional mode holds ``scan_en`` at 0, and scan mode runs every
clock at 10 ns with a 2 ns input budget.

Commit f1224b0 bounds the paths from ``scan_en`` to hclk registers at 2 ns
in the flow's SDC alone. The same session with that bound gave a worst setup
slack of +0.6 ps at SS and no negative slack, with +923.3 ps on the path
above. The run started again at 04:48 from the floorplan, whose inputs the
SDC is part of, reusing the synthesis.

Second attempt: routed, sign-off misses scan-mode hold
------------------------------------------------------

The second attempt placed the design by 05:03 and passed the tree stage at
05:34::

    HOLD REPAIR cts fast exit setup_wns 273.4 setup_tns 0.0 hold_wns 9.7 hold_tns 0.0 hold_buffers 2863
    HOLD REPAIR cts slow exit setup_wns -0.5 setup_tns -0.5 hold_wns 28.8 hold_tns 0.0 hold_buffers 2863
    hold setup check: SS WNS -0.5 -> -0.5 ps, TNS -0.5 -> -0.5 ps

The work landed (7df8ec8) during global route, which stopped it. ``make
signoff`` in the main checkout of 7df8ec8 (the same RTL, constraints and
flow; d9f6b51 was committed during the run and changed no flow input) with
``build/`` linked to the same folder went on from global route at 06:22 on
2026-12-27, 8 threads pinned. A CI dry run and two probes on RTL shared the
machine's other cores.

- Global route: overflow removed, hold at FF +9.7 ps (2,925 hold buffers),
  setup at SS -0.5 ps in the flow's estimate, 06:22 to 06:34.
- Detailed route: 0 markers after 5 iterations, 50 min 17 s of routing
  (55 min for the stage), 31.8 GB peak, 06:34 to 07:30.
- ECO clock round routed in one attempt (0 markers). ECO timing round: 29
  hold buffers at FF, 58 nets rerouted in one attempt (0 markers).
- ECO timing table (flow's own, after the ECO)::

    ECO TIMING after func slow setup 26.3 tns 0.0 failing 0 hold 28.9 tns 0.0 failing 0
    ECO TIMING after func fast setup 300.5 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0
    ECO TIMING after scan slow setup 4500.4 tns 0.0 failing 0 hold 6.7 tns 0.0 failing 0
    ECO TIMING after scan fast setup 4579.4 tns 0.0 failing 0 hold -11.5 tns -11.5 failing 1

- The sign-off command (09:01 to 09:41)::

    FAIL  slack        40 of 42 items passed, 676 s
            fail hold/scan/TT: -0.001769 ns (at least 0), hresetn to u_clock_reset.hresetn_level$_DFF_P_/D; 1 of 29418 endpoints miss, by 0.001769 ns in all
            fail hold/scan/FF: -0.011518 ns (at least 0), hresetn to u_clock_reset.hresetn_level$_DFF_P_/D; 1 of 29418 endpoints miss, by 0.01152 ns in all
    PASS  rtl          6 of 6 items passed, 2402 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL urmia_dpd (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

  Every other check passed: setup +26.3 ps at SS, power 87.74 mW, DRC, LVS,
  IR drop, clocks (28 of 28), crossings, equivalence and the rtl check.
- Our own checks that ran before the run was stopped: the repair bench on
  the final netlist passed all 9 runs, rst_readback's two among them (13 s
  each), and its broken copy failed reset_low as it must; scan shift through
  8 chains of 2,410 bits, the four-state reset simulation, the floorplan
  check and the clock and crossing reports passed.

The miss is on the path that full-11 met by 2.8 ps. Functional mode has no
hold check from ``hresetn`` (it is released just after an hclk edge, as
AHB-Lite releases it), and every repair of the flow up to then read the
functional SDC. The scan mode's SDC times ``hresetn`` as an AHB input with a
hold check into the AHB slave's sample flop. In full-12 that flop's clock
arrives 20.6 ps after the register that the port budget is measured from
(``u_host.u_record.detrough[619]``, 94.3 ps at FF), so the port's zero hold
budget left -11.5 ps. A timing session on the routed database at FF in scan
mode found no other endpoint under the 10 ps margin.

Commit 5de0873 adds a hold phase in scan mode at FF to the ECO's timing
round (plan, section Hold repair). The phase alone, on the routed database's
``6_0_eco_hold_fast.odb``, inserted 3 hold buffers on that path (-13.0 to
+10.0 ps, one endpoint). The run was stopped at 10:00 while it wrote the
views, after the sign-off command had ended.

Third attempt: the ECO rounds again
-----------------------------------

``make signoff`` at 5de0873 went on from the ECO's clock round at 10:00,
since the ECO's make file and script are inputs of both rounds' stamps.

- ECO clock round: 3 delay buffers at the capture macros' clock pins, 6
  nets rerouted in one attempt (0 markers), as in the second attempt.
- ECO timing round: 29 hold buffers at FF in functional mode, 3 at FF in
  scan mode on ``hresetn`` into ``u_clock_reset.hresetn_level`` (-13.0 to
  +10.0 ps in the phase's estimate), none at SS; functional setup at SS
  stayed +26.3 ps after the scan phase. 63 nets rerouted in one attempt (0
  markers). GDS at 11:43.
- ECO timing table (flow's own, after the ECO)::

    ECO TIMING after func slow setup 26.3 tns 0.0 failing 0 hold 28.9 tns 0.0 failing 0
    ECO TIMING after func fast setup 300.5 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0
    ECO TIMING after scan slow setup 4500.4 tns 0.0 failing 0 hold 28.9 tns 0.0 failing 0
    ECO TIMING after scan fast setup 4579.4 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0

The sign-off command inside ``make signoff`` (11:43 to 12:27, beside the
record and release runs from 12:01)::

    PASS  slack        42 of 42 items passed, 1318 s
    PASS  clocks       28 of 28 items passed, 2302 s
    PASS  drc          3 of 3 items passed, 2374 s
    PASS  rtl          6 of 6 items passed, 2626 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================================== ================= =================
Figure (sign-off)                          full-11           full-12
========================================== ================= =================
Setup at SS, functional mode               +23.0 ps          +26.3 ps
Hold at FF, functional / scan              +10.0 / +2.8 ps   +10.0 / +10.0 ps
Hold at SS, functional / scan              +27.5 / +16.7 ps  +28.9 / +28.9 ps
Hold at TT, scan                           +10.8 ps          +16.2 ps
Worst clock slew at TT                     29.8 ps           38.2 ps
Synthesized cells                          101,572           101,375
Placed cells                               101,364           101,003
Power at TT                                87.89 mW          87.74 mW
Static IR drop                             2.76%             2.74%
Wire length                                486,711 um        484,324 um
Lines / branches, main bench alone         98.5 / 97.0%      98.5 / 97.0%
========================================== ================= =================

Our own checks in the same ``make signoff``: the ECO timing table above and
its broken tables, scan shift through 8 chains of 2,410 bits, the floorplan
and scan targets (M7: 6 bands, 1,068 of 3,195 tracks), the four-state reset
simulation, and the repair bench on the final netlist, 9 of 9 runs
(rst_readback 20 and 18 s) with its broken copy failing reset_low, pass. The
clock report at SS gives clk_dpd 45.0, clk_half 34.2, clk_qtr 47.8 and hclk
43.2 ps of skew, and 34.0 (clk_dpd to clk_half) and 41.6 ps (clk_dpd to
clk_qtr) at the crossing registers, against 80; the latest sinks at SS are
clk_dpd 280.5, clk_half 266.3 and clk_qtr 304.0 ps.

Record and release runs
-----------------------

``signoff run --record`` in a clone of 5de0873 and ``signoff run --release``
in another clone of 5de0873, both beside the project's lock, each with
``build/`` linked to full-12's folder and its own ``--out``, ran from 12:01,
beside make's own sign-off run, on 7 cores and on all 15 from 13:09.

The record run (to 13:16) wrote runs/signoff.csv::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 4430 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run (to 13:15) compared the record of full-11 that the clone
held::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1817 s
    PASS  clocks       28 of 28 items passed, 2896 s
    PASS  rtl          6 of 6 items passed, 4465 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 0 at about 13:05, after the views
and their check: the views pass every part, with the envelope outputs'
models +1.2 ps (SS) and +0.5 ps (FF) from sign-off less its reconvergence
credit of 30.8 to 39.1 and 20.6 to 26.2 ps, and the check fails on every
fault of the broken copy.

What was not done
-----------------

full-12 is not one ``make signoff`` from an empty folder at one commit; the
whole flow at the landing commit, from an empty folder, was not run. The
release run was made at 5de0873, whose flow, RTL, constraints and sign-off
configuration equal the landing commit's; the commits after it change
documents and records only.
