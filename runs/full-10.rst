===========================================================
full-10 and full-11: the tree stage without overloaded leaves
===========================================================

Both runs start from run full-9's synthesis, floorplan and placement, copied
from its folder into ``/var/cache/urmia_r16`` (every flow folder but the
views and sign-off's reports), and rerun the clock tree stage and everything
after it, because its inputs changed. ``make signoff`` ran in a work tree of
branch ``leaf-cap``, 8 threads pinned, beside our other jobs on the
remaining cores.

full-10: a leaf takes moved registers only up to the cluster size
=================================================================

Commit d4251bd, started at about 20:41 UTC on 2026-12-26 and stopped at
21:02. The register levelling let a leaf take moved registers only while it
had fewer than 20 clock sinks, and left the others where they were::

    [INFO FLW-0917] net222: 15 of 744 registers moved to a leaf within 10 ps of the median 305.2 ps
    [INFO FLW-0917] clk_dpd_root: 6 of 4608 registers moved to a leaf within 10 ps of the median 298.0 ps
    HOLD REPAIR cts fast exit setup_wns 256.2 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 2917
    HOLD REPAIR cts slow entry setup_wns -20.9 setup_tns -173.1 hold_wns 22.4 hold_tns 0.0 hold_buffers 2917
    hold setup check: SS WNS 0.2 -> -20.9 ps, TNS 0.0 -> -173.1 ps
    hold setup check: FAIL

No register of ``u_ctrl.u_copy.gated_clk`` moved, since every leaf in line
with its median was full. The registers left more than 20 ps off their
tree's median made hold repair at FF cost 20.9 ps of setup at SS, and the
tree stage's hold-setup check stopped the run, as it is meant to.

full-11: the registers past a leaf's cluster size go to new leaves
==================================================================

Commit b67be1f, started at 21:03. Each moving register goes to its nearest
leaf in line with the median, nearest first while that leaf has fewer than
20 sinks; the rest go, in groups of at most 20 sorted by x, to new BUFx16f
leaf buffers (``clock_leaf_split_N``) fed from the net that feeds the leaf's
own buffer and placed at the middle of their registers::

    [INFO FLW-0917] u_ctrl.u_copy.gated_clk: 52 of 897 registers moved to a leaf within 10 ps of the median 408.0 ps, 5 new leaves
    [INFO FLW-0917] net222: 44 of 744 registers moved to a leaf within 10 ps of the median 305.2 ps, 5 new leaves
    [INFO FLW-0917] clk_dpd_root: 45 of 4608 registers moved to a leaf within 10 ps of the median 298.0 ps, 5 new leaves
    HOLD REPAIR cts fast exit setup_wns 290.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 2889
    HOLD REPAIR cts slow exit setup_wns 0.2 setup_tns 0.0 hold_wns 23.2 hold_tns 0.0 hold_buffers 2889
    hold setup check: SS WNS 0.2 -> 0.2 ps, TNS 0.0 -> 0.0 ps

The tree stage ended at 21:23 with setup at SS where full-9's stood
(+0.2 ps in the flow's estimate) and 2,889 hold buffers (full-9: 2,863). On
its database (``4_cts.odb``) the ten most loaded leaf nets have 21 clock
pins each and span at most 9.5 x 11.1 um; on full-9's the most loaded had
92, 77, 41, 37, 33 and 30, the first spanning 39.7 x 11.1 um (an odb count
of the input pins of every leaf net, 475 leaves in full-11 and 457 in
full-9).

After the tree, global route ended with 0 overflow on every layer (after the
router's extra iterations, which full-9 did not need) and setup at SS at
+0.6 ps in the flow's estimate (full-9: +0.7), with 2,918 hold buffers, and
its hold-setup check passed (SS WNS 0.6 to 0.6 ps). Detailed route started
at 21:33; its first iteration left 25,938 violations (full-9: 26,342).

At 21:52:59, in the router's second iteration, the kernel's out-of-memory
killer stopped it (``Out of memory: Killed process 7537 (openroad.bin) ...
anon-rss:31507804kB``; the stage log ends ``Command terminated by signal
9``). The router held 31.5 GB, and a sign-off run of full-9's build
(``--out build/signoff/open2``) was running on the other cores of the
47 GB machine at the time. It was not started again: a detailed route takes
about 41 minutes here, and this work landed first. A sign-off run must not
share the machine with a detailed route of this block.

Detailed route to sign-off
--------------------------

On 2026-12-27 ``make signoff`` ran again in the main checkout of commit
17e996f, whose flow files equal b67be1f's, with ``build/`` linked to the
same folder and 8 threads pinned. The content stamps kept every stage up to
global route, and the run went on from detailed route at 23:56 UTC on
2026-12-26. The two rtl checks of run rtl-1 ran beside the detailed route on
the other 7 cores, each with an out-of-memory score that made it the first
to be stopped. No sign-off run shared the machine with a route.

========================================== ============ =============
Step                                       full-9       full-11
========================================== ============ =============
Detailed route                             40 min,      47 min,
                                           0 markers    0 markers
Setup at SS after route (flow's report)    +23.1 ps     +23.0 ps
ECO clock round                            one attempt  1 delay buffer,
                                                        2 nets, 0 markers
ECO timing round                           one attempt  40 cells, 80 nets,
                                                        0 markers
Hold at FF after the ECO, func / scan      +10.0 / +3.4 +10.0 / +2.8 ps
(flow's ``eco-timing``)
GDS written                                20:01        02:15
========================================== ============ =============

Sign-off's run inside ``make signoff`` (02:15 to 02:49) gave::

    PASS  slack        42 of 42 items passed, 827 s
    FAIL  clocks       28 of 30 items passed, 1543 s
            fail pending/slew/func/TT: nothing fails under the pending row urmia_dpd:clocks:slew/func/TT: remove the row
            fail pending/slew/scan/TT: nothing fails under the pending row urmia_dpd:clocks:slew/scan/TT: remove the row
    PASS  rtl          6 of 6 items passed, 2021 s
            note: nothing fails under the pending row urmia_dpd:rtl in signoff 1.6d: remove the row if its fault is mended
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL urmia_dpd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

So the clock slew at TT is met (29.8 ps at worst, against 182.2 in full-9
and 60 allowed), and the only failures were the pending rows of the misses
that this run mends. The rtl check passed on this final netlist, as it did
on full-7's and did not on full-9's (run rtl-1). The three rows were removed
from signoff/pending (commit d626516).

========================================== ============ =============
Figure (sign-off)                          full-9       full-11
========================================== ============ =============
Worst clock slew at TT                     182.2 ps     29.8 ps
Setup at SS                                +23.1 ps     +23.0 ps
Hold at FF, functional / scan              +10.0 / +3.4 +10.0 / +2.8 ps
Placed cells                               101,372      101,364
Power at TT                                87.81 mW     87.89 mW
Static IR drop                             2.76%        2.76%
Wire length                                487,142 um   486,711 um
========================================== ============ =============

The worst hold in scan mode is again the ``hresetn`` pin's path into the
slave's sample flop (``u_clock_reset.hresetn_level``), +2.8 ps at FF, under
the flow's 10 ps margin and above sign-off's bar.

Our own checks in the same run: scan shift through 8 chains of 2,410 bits,
the floorplan and scan targets, the four-state reset simulation and the
repair bench on the final netlist (7 of 7) pass, and each fails on its
broken input. The clock report at SS gives clk_dpd 67.6, clk_half 36.1,
clk_qtr 67.6 and hclk 33.0 ps of skew, and 40.2 (clk_dpd to clk_half) and
66.8 ps (clk_dpd to clk_qtr) at the crossing registers, against 80.

Record and release runs
-----------------------

With those rows gone (commit d626516), ``signoff run --record`` in a clone of
that commit, with ``build/`` linked to full-11's folder and its own
``--out``, ran from 02:56 to 03:32 and wrote runs/signoff.csv (commit
251ad8b)::

    PASS  clocks       28 of 28 items passed, 1252 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` in a clone of 251ad8b beside the project's lock, on
the same build, ran from 03:36 to 04:02::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 1399 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views of full-11 pass their check, with the envelope outputs'
models 0.0 to +1.3 ps (SS) and 0.0 to +0.6 ps (FF) from sign-off less the
reconvergence credit of 26.8 to 31.8 ps and 18.0 to 20.8 ps, and the check
fails on every fault of the broken copy.

What was not done
-----------------

``make signoff``'s own sign-off run, which failed on the stale rows, was not
repeated. The RTL repair that followed (commit c00c4e9) is not in this
layout; run full-12 lays it out.
