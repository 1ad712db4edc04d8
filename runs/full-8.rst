==================================================
full-8: the repaired RTL with the frozen outline
==================================================

``make signoff`` started from an empty ``build/`` in a work tree of commit
00b6199 at 15:11 UTC on 2026-12-26, 8 threads pinned for every flow stage.
Its inputs are run full-7's with one change: the floorplan keeps the core
frozen at RTL freeze (``DPD_FROZEN_CORE = 200.178 200.340`` in
flow/floorplan.mk) instead of deriving it from the synthesized area. The run
shared the machine with full-7's sign-off and our checks at first, and ran on
8 cores of its own from 15:52.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis
     - 15:11 to 15:16
     - the same netlist as full-7 (101,587 cells by Yosys's count)
   * - floorplan
     - to 15:18
     - ``Outline: derived core 200.232 x 200.340 um, kept at the frozen
       200.178 200.340 um``; ``Outline: core 200.178 x 200.340 um, die
       204.498 x 204.660 um, aspect 1.001, utilization 52.0%``; ``M7
       reservation: 6 bands of 178 tracks, 1068 of 3195 tracks``
   * - placement and scan stitching
     - to 15:30
     - 8 scan chains
   * - clock tree, restitch, design repair, hold one corner a session
     - to 15:51
     - FF alone inserted 2,863 hold buffers, SS alone nothing; setup at SS
       +0.2 ps in the flow's estimate
   * - global route and its repairs
     - to 16:01 (10 min)
     - 0 overflow; FF alone added 57 hold buffers (2,920 in all); setup at
       SS +0.7 ps in the flow's estimate (full-7: -0.3)
   * - detailed route, fill, final report
     - to 16:51 (50 min, 42 of them detailed route)
     - 0 markers (26,342, 2,843, 1,726, 27, 1, 1 and 0 after each
       iteration); the flow's worst setup slack +23.1 ps (full-7: +26.9)
   * - ECO clock round (variant ``eco_clock``)
     - from 16:51, running when this work landed
     -

The M7 bands of the placed database lie at x = 11.312 to 22.704, 45.424 to
56.816, 79.472 to 90.864, 113.584 to 124.976, 147.632 to 159.024 and
181.744 to 193.136 um, the positions that the integration notes give.

What was not done
=================

The run stops with the session in its ECO clock round, so it has no final
layout after the ECO rounds, no GDS, no sign-off and no own checks. The next run of this flow from
an empty folder is the one to sign off.
