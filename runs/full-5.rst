================================================
full-5: release 1.0 rebuilt from an empty folder
================================================

``make signoff`` ran in a clean clone of the repository at commit c418b9c,
with an empty ``build/``, an empty ``HOME`` and only the machine's ``PATH``.
Every stage ran in this run, from synthesis through the two ECO rounds to
the sign-off command and our own checks. Threads were pinned at 8 for every
flow stage, as in full-3 and full-4. Commit c418b9c has the same RTL, flow,
constraint and sign-off files as the release commit a557176, since the
commits between them add records only.

The run came out the same as full-4, whose stages up to the final database
had been reused from full-3. With date lines left out, these files equal
full-4's line for line: the synthesized netlist (apart from the source paths
in its attributes), the route guides, the scan chain file, and the final
DEF, netlist and SPEF of the base layout and of each ECO round. The GDS has
the same size and the same records, and differs only in the dates of its
library and cell headers. Six of the SDC files that the flow writes differ
from full-4's, each only in the order of its lines. Sign-off's 113 figures are equal apart from one
simulation's run time.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC, 2026-12-25)
     - Result
   * - synthesis
     - 02:06:56 to 02:11:31 (5 min)
     - 101,477 cells, 15 macros
   * - floorplan
     - to 02:13:54 (2 min)
     - die 204.498 x 204.660 um, power grid
   * - placement and scan stitching
     - to 02:25:54 (12 min)
     - 8 scan chains
   * - clock tree and its repairs
     - to 02:47:10 (21 min)
     - as full-4
   * - global route
     - to 02:57:57 (11 min)
     - 0 overflow, route guides equal to full-4's
   * - detailed route, fill, final report
     - to 03:49:31 (52 min, 50 of them detailed route at about 30 GB)
     - 0 markers
   * - ECO clock round (variant ``eco_clock``)
     - to 05:09:08 (80 min: repair 10, route 63 in three attempts, final 7)
     - 3 delay buffers, 6 nets rerouted, 0 markers
   * - ECO timing round (variant ``eco``) and GDS
     - to 06:10:24 (61 min: repair 4, route 51 in two attempts, final and
       GDS 6)
     - 29 hold buffers, one net split for slew, 89 new or resized cells,
       178 nets rerouted, 0 markers
   * - sign-off command beside our own checks, then the views
     - to 06:54:44 (44 min, the sign-off command 22 min of it)
     - SIGNOFF PASS, every own check passes and fails on
       its broken input, ``make signoff`` exit status 0

The whole run took 4 h 48 min, at 8 threads on a machine with 15 cores and
47 GB. Other jobs ran beside it for part of the time: run holdsplit-grt
(4 threads) until about 04:05, and a CI run from 04:18 to 04:41. The
ECO routers stopped with DRT-1231 on the same pins as in full-3 and
full-4: the SE pin of ``g_tap[0].u_tap/iq_part[3][11]`` and then ``wd_in[1]``
of ``g_tap[0].u_tap/u_ram_odd0`` in the clock round, and the SRAM pin again
in the timing round, in its second optimization iteration. The stops are
deterministic, and the three failed attempts cost 63 minutes of this run.
Each retry routed the reported pin's net again, and the last attempt of
each round left 0 markers.

Sign-off
========

From ``make signoff``::

    PASS  slack        42 of 42 items passed, 286 s
    PASS  electrical   13 of 13 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 885 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +23.5 ps at SS in both modes, hold +9.5 ps at FF and +28.4 ps at
SS, power 87.75 mW and the static drop 2.75% (19.3 mV), all as in full-4.
The lock check has nothing to compare in a clone, which has no locked copy
beside it. ``signoff lock`` passes in the working copy.

``signoff run --record`` (own ``--out``) then wrote runs/signoff.csv from this
run, and the file came out equal byte for byte to full-4's record. At the
same time ``signoff run --release`` (own ``--out``) ran on the same build from
a second clone of c418b9c, so that it read full-4's record, which is the same::

    PASS  coverage     3 of 3 items passed, 1053 s
    PASS  mutants      2 of 2 items passed, 1858 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both ran with ``-j 6`` beside the views check and took about 34 minutes.

Our own checks
==============

Every check that ``make signoff`` runs passed, with the same figures as in
full-4, and each failed on its broken input::

    ECO TIMING after func slow setup 23.5 tns 0.0 failing 0 hold 28.4 tns 0.0 failing 0
    ECO TIMING after func fast setup 292.3 tns 0.0 failing 0 hold 9.5 tns 0.0 failing 0
    eco timing check failed on both broken tables, as it must
    SCAN PASS: 8 chains, 2402 bits each
    scan shift failed on the broken chain alone, as it must
    PASS utilization: 53.2% of a 200.18 x 200.34 um core, die aspect 1.001
    PASS m7_reservation: 6 bands, 1062 of 3195 M7 tracks (33.2%)
    check_floorplan failed on every fault of the broken copy, as it must
    XCHECK PASS
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 40.4 (...), target 80
    skew report failed on the tight targets in scan mode, as it must
    crossing report failed on the broken SDC, as it must
    PASS sdc func SS: 373 port slacks against sign-off's, worst difference 0.03 ps (at most 0.1), ...
    PASS liberty SS: 28 port slacks of the model against sign-off's, -25 to +25 ps allowed
    check_views failed on every fault of the broken views, as it must

The skew report and the crossing path summary equal full-4's
(runs/crossings-full-4.rst): at SS the crossing clk_dpd to clk_qtr is 63.1 ps
and clk_qtr 53.5 ps against 80. ``make hold-buffers`` is not part of
``make signoff`` and was not run on this build; its classification of full-4
holds for the same layout.

What failed or was not checked
==============================

* The cause of DRT-1231 on pins that the ECO did not touch is still not
  known. The clock round changed six clock nets, whose pins all lie at least
  40 um from either stopped pin. A detailed route of the unchanged base
  layout, which would show whether the router stops there too, has not been
  run.
* The hold-buffer structure and the fanout limit are not in the base flow.
  The variant holdsplit, which has both, has been taken through global route
  only (runs/holdsplit-grt.rst).
* The layout picture was not drawn again, since the layout equals full-4's
  (runs/layout_full-4.png).

CI
==

``.ci/run`` on a clean clone of commit 8303458 (this record; the commit after
it changes one sentence of this file), with an empty ``HOME`` and nothing else
running on the machine, passed in 987 s, about 16 minutes.
