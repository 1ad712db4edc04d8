=======================================================
full-7: release 1.1.1's RTL repairs, from an empty folder
=======================================================

``make signoff`` ran in the main checkout with ``build/`` linked to an empty
folder, from 11:46 to 15:49 UTC on 2026-12-26 (4 h 3 min), 8 threads pinned for every
flow stage. The RTL, constraints and flow are those of commit 1a69db2:
release 1.1's flow with the repaired RTL (the AHB slave's sample of
``hresetn``, ERROR for CORR_SUM reads during a pass, the 10-bit ``ENV_DELAY``
generation, the assertions' test-mode condition) and the M7 reservation of at
least a third. The sign-off command and our own checks read the files of
commit dff1db4, which adds the repair bench and the documents and changes no
flow input. A CI dry run, a coverage and mutant run and the repair bench's
gate-level runs shared the machine with this run, each at up to 7 threads on
cores of its own.

.. image:: layout_full-7.png

The picture is the final layout after the ECO rounds
(``flow/scripts/layout_image.tcl`` on the ``eco`` variant's ``6_final.odb``,
scaled to 800 pixels): cells in grey, macros in black, M7 wires in red, with
M1 to M6, M8 and M9 hidden.

Stages
======

Times are those of the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis
     - 11:46 to 11:51 (5 min)
     - 101,587 cells by Yosys's count, 101,572 by sign-off's, 15 macros
   * - floorplan
     - to 11:54 (3 min)
     - ``Outline: core 200.232 x 200.340 um, die 204.552 x 204.660 um``,
       one site wider than release 1.1's (see Die area); ``M7 reservation:
       6 bands of 178 tracks, 1068 of 3196 tracks``
   * - placement and scan stitching
     - to 12:08 (14 min)
     - 8 scan chains
   * - clock tree, restitch, design repair, hold one corner a session
     - to 12:29 (21 min)
     - restitch of 9,510 scan flops: leaf changes 3,863 to 532, 14 lockup
       latches; 134 buffers for 18 slew violations; FF alone inserted 2,906
       hold buffers, SS alone found nothing
   * - global route and its repairs
     - to 12:40 (11 min)
     - 0 overflow; FF alone added 43 hold buffers (2,949 in all); setup at
       SS -0.3 ps in the flow's estimate
   * - detailed route, fill, final report
     - to 13:34 (54 min, 46 of them detailed route)
     - 0 markers; the flow's worst setup slack +26.9 ps
   * - ECO clock round (variant ``eco_clock``)
     - to 14:06 (32 min)
     - 2 delay buffers (``g_tap[0].u_tap/u_ram_even0`` and
       ``g_tap[1].u_tap/u_bus_gate``), 4 nets rerouted, 0 markers in one
       attempt
   * - ECO timing round (variant ``eco``) and GDS
     - to 14:46 (40 min)
     - no setup repair needed (+26.9 ps at SS); FF alone repaired hold with
       20 buffers, SS alone nothing; 40 nets rerouted, 0 markers in one
       attempt
   * - sign-off command beside our own checks, then the views
     - to 15:49 (63 min: the sign-off command 14:46 to 15:25, our own
       checks beside it, then the views and their check)
     - see below; ``make signoff`` ended with exit status 2

Neither ECO router stopped with DRT-1231.

Sign-off
========

From ``make signoff``::

    PASS  crossings    10 of 10 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 818 s
    PASS  slack        42 of 42 items passed, 1077 s
    PASS  bench        13 of 13 items passed, 1232 s
    PASS  rtl          6 of 6 items passed, 1369 s
    PASS  drc          3 of 3 items passed, 2104 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 41864 (at most 41853)
    SIGNOFF FAIL urmia_dpd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``goals`` passed. ``crossings`` passes with the
new entry for the slave's sample of ``hresetn`` (scheme other, ahead of the
reset entry). ``signoff run --record`` (own ``--out``) ran beside it on the
same build from 14:47 to 15:10 and gave the same verdict and figures. The
record it wrote was not committed.

Correction, found in run full-9: the ``record`` check above does not show
that full-7's figures lie within 2% of release 1.1's record. The record run
beside it rewrote runs/signoff.csv in the same checkout at 15:10, and the
sign-off command of ``make signoff`` read that file when it judged the record
at 15:25, so it compared full-7's figures with themselves. Against release
1.1's record, the repaired RTL's excepted endpoints (5,198 against 5,126)
fail the record check, as a sign-off run of full-9's build with release
1.1's record showed.

.. list-table:: Figures of sign-off
   :header-rows: 1

   * - Figure
     - full-6 (release 1.1)
     - full-7
   * - Setup WNS at SS, both modes (ps)
     - +23.6
     - +26.9
   * - Hold WNS at FF / SS, both modes (ps)
     - +10.0 / +31.7
     - +9.8 / +27.8
   * - Synthesized / placed cells
     - 101,477 / 101,286
     - 101,572 / 101,367
   * - Cell area (um\ :sup:`2`) and utilization
     - 13,276.9, 52.8%
     - 13,310.9, 52.9%
   * - Die (um) and area (um\ :sup:`2`)
     - 204.498 x 204.660, 41,852.6
     - 204.552 x 204.660, 41,863.6
   * - Routed wire (um)
     - 480,326
     - 483,107
   * - Timed / excepted endpoints
     - 49,309 / 5,126
     - 49,494 / 5,198
   * - Power at TT (mW), static IR drop
     - 87.73, 2.75%
     - 87.89, 2.76%
   * - SLVT share
     - 16.5%
     - 13.0% (13,149 of 101,367)
   * - Coverage of lines / branches, all benches (main bench alone)
     - 99.3% / 97.7% (98.9% / 97.3%)
     - 99.3% / 98.5% (98.5% / 97.0%)
   * - Mutants caught, main bench / all benches on the control set
     - 26 of 30 / 19 of 20
     - 27 of 30 / 19 of 20 (18 by the control bench alone)

Die area
========

The floorplan derives the outline from the synthesized area at 52%
utilization, so that it was fixed when the RTL was frozen. The repaired RTL
synthesizes to 95 more cells (the wider generation registers and the
slave's sample flop), and the square core that the script derives from that
area came out at 200.232 um, one 0.054 um site wider than release 1.1's
200.178 um. The die is then 41,863.6 um\ :sup:`2` against the
specification's 41,853, and every pin on the east edge and the spacing of
the north and south pins move with it. The outline is fixed at RTL freeze,
and the top level is planned around it, so the floorplan must keep it
whatever the RTL's area. Commit 00b6199 keeps the frozen core
(``DPD_FROZEN_CORE`` in flow/floorplan.mk), and its floorplan gives
``Outline: core 200.178 x 200.340 um, die 204.498 x 204.660 um, aspect
1.001, utilization 52.0%``. That flow was started from an empty folder as run full-8
(runs/full-8.rst), which had not reached sign-off when this work landed.

Our own checks
==============

Every own check that ``make signoff`` runs passed but the views check, and
each failed on its broken input::

    ECO TIMING after func slow setup 26.9 tns 0.0 failing 0 hold 27.8 tns 0.0 failing 0
    ECO TIMING after func fast setup 319.9 tns 0.0 failing 0 hold 9.8 tns 0.0 failing 0
    eco timing check failed on both broken tables, as it must
    SCAN PASS: 8 chains, 2410 bits each
    scan shift failed on the broken chain alone, as it must
    PASS utilization: 52.9% of a 200.23 x 200.34 um core, die aspect 1.001
    PASS slvt_share: 13149 of 101367 cells SLVT
    PASS m7_reservation: 6 bands, 1068 of 3196 M7 tracks (33.4%)
    check_floorplan failed on every fault of the broken copy, as it must
    hold setup check failed on the broken summary, as it must
    scan restitch stopped on both broken chains, as it must
    XCHECK PASS
    PASS skew      clk_dpd  61.8 across its sinks, target 80
    PASS crossing  clk_dpd-clk_qtr     2253 register pairs, worst skew 55.4 (...), target 80
    skew report failed on the tight targets in scan mode, as it must
    crossing report failed on the broken SDC, as it must
    PASS m7_reservation: 6 open M7 bands, 33.4% of the width, 0 GDS M7 shapes inside them
    PASS sdc func SS: 384 port slacks against sign-off's, worst difference 0.05 ps (at most 0.1), ...
    FAIL outline: LEF and GDS against the frozen die of 204.498 x 204.66 um (41853 um2, goal at most 41853)
    FAIL liberty SS: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed (-33 to +2 ps against the forwarded clock), -42.3 to +1.2 ps measured
      env_data[3]      setup model    874.4  sign-off    916.6  difference  -42.3 ps  (forwarded clock)
    PASS liberty FF: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed (-33 to +2 ps against the forwarded clock), -28.5 to +0.6 ps measured
    check_views failed on every fault of the broken views, as it must

The views check fails twice. Its outline item fails on the die area, as
sign-off's goal does. Its model item fails on the envelope outputs, whose
late and early models give up to 42.3 ps less slack than sign-off at SS
(env_data[1], env_data[3]), against the 33 ps that the check allows on the
ports timed against the forwarded clock (31.5 ps in run views-2 on full-6's
layout). The models are pessimistic there, because sign-off credits the
clock tree that these outputs share with ``env_clk`` and a Liberty arc
cannot carry that. Every other port lies within -2 to +2 ps. The allowance
was not widened.

The broken copy of the floorplan check now narrows every M7 band by one
track (1,062 of 3,196, just under a third), and the check fails on it. The
skew report at SS gives clk_dpd 61.8, clk_half 31.6, clk_qtr 54.5 and hclk
38.8 ps across their sinks, and 46.3 (clk_dpd to clk_half) and 55.4 ps
(clk_dpd to clk_qtr) at the crossing registers, against 80. Insertion at SS
is 286.1 ps for clk_dpd (target 350), 266.2 for clk_half and 314.8 for
clk_qtr (target 420).

The repair bench on the final netlist (``tests/cases/repair/run.sh``, run on
``eco/6_final.v`` of this run as written at 14:40, before ``make
repair-gates`` joined the flow) passed all seven runs, and its broken copy,
with the D input of ``u_clock_reset.hresetn_level`` tied high, failed six of
them, ``reset_low`` among them::

    repair broken: MISMATCH at 5800.853 ns, cycle 5801: hresetn low, cycle 1 of the transfers, after a read of 0x000c: hreadyout 0, hresp 0, expected 1 and OKAY

The script ran again from the tree that merges it (commit 155924e), on the
same netlist, with the same results::

    repair: PASS
    repair broken: reset_low failed with the D input of hresetn_level tied high, as it must

What failed or was not checked
==============================

* The die-area target, by 10.9 um\ :sup:`2` (see Die area); the fix is
  committed and not yet run to sign-off. The views check fails on the same
  outline.
* The views check's model item: the envelope outputs' models are 42.3 ps
  pessimistic at SS, over the 33 ps that the check allows there (and over
  the 20 ps that the models are meant to keep).
* ``make signoff`` did not run ``make repair-gates``, which joined the flow
  after this run started; the script ran by hand on this run's final netlist
  (above).
* Hold at FF is +9.8 ps, 0.2 ps under the flow's own 10 ps margin and above
  the specification's 0.
* ``signoff run --release`` was not run: the release bars cannot pass with a
  goal missed.
* ``make hold-buffers`` and ``make path-report`` were not run on this layout.
