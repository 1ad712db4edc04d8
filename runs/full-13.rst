=====================================================
full-13: one ``make signoff`` from an empty folder
=====================================================

full-13 is the whole flow, RTL to GDS with both ECO rounds, the sign-off
command and every own check, in one ``make signoff`` from an empty
``build/`` at one commit. It started at 13:44 UTC on 2026-12-27 in a clean
clone of commit 3a78aec, with ``build/`` linked to the empty folder
``/var/cache/urmia_r18`` and 8 threads pinned to cores 0 to 7. The commits
after 3a78aec up to this record change only a probe, documents and records,
none of them an input of ``make signoff``.

A CI dry run of 9ad9d78, the lockstep probe (run lockstep-1) and the record
and release runs used the other 7 cores during the run.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Figures
   * - Synthesis
     - 13:50
     - 101,375 cells in sign-off's count
   * - Floorplan, placement
     - 14:08
     - frozen outline, 101,003 cells after repair
   * - Clock tree, hold repair
     - 14:31
     - hold-setup check -0.5 to -0.5 ps at SS; 2,863 hold buffers
   * - Global route
     - 14:40
     - hold at FF +9.7 ps (2,925 hold buffers), setup at SS -0.5 ps in the flow's estimate
   * - Detailed route
     - 15:24
     - 0 markers after 5 iterations (25,651, 3,194, 1,919, 38, 0), 42 min, 32.5 GB peak
   * - ECO clock round
     - 16:04
     - 3 delay buffers at the capture macros' clock pins, 6 nets rerouted, 0 markers
   * - ECO timing round, GDS
     - 16:43
     - 29 hold buffers at FF in functional mode, 3 at FF in scan mode (-13.0 to +10.0 ps), 63 nets rerouted, 0 markers
   * - Sign-off command
     - 17:12
     - SIGNOFF PASS urmia_dpd: 29 passed
   * - Own checks and views
     - 17:38
     - every own check passes and fails on its broken input; views pass every part (models +0.0 to +1.3 ps at SS and +0.0 to +0.6 ps at FF from sign-off less its reconvergence credit of 30.8 to 39.1 and 20.6 to 26.2 ps); ``make signoff`` exit status 0

ECO timing table (flow's own, after the ECO)::

    ECO TIMING after func slow setup 26.3 tns 0.0 failing 0 hold 28.9 tns 0.0 failing 0
    ECO TIMING after func fast setup 300.5 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0
    ECO TIMING after scan slow setup 4500.4 tns 0.0 failing 0 hold 28.9 tns 0.0 failing 0
    ECO TIMING after scan fast setup 4579.4 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0

Sign-off
========

The sign-off command inside ``make signoff`` (16:43 to 17:12)::

    PASS  slack        42 of 42 items passed, 594 s
    PASS  clocks       28 of 28 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1561 s
    PASS  mutants      2 of 2 items passed, 1671 s
    PASS  rtl          6 of 6 items passed, 1740 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release and record runs ran beside it on the other 7 cores from 16:43,
each in a clone of 9ad9d78 with ``build/`` linked to the same folder. Both
had ended by 17:34::

    signoff run signoff/urmia_dpd.toml --release --out build/signoff/release
    SIGNOFF PASS urmia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/urmia_dpd.toml --record --out build/signoff/record
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record run wrote runs/signoff.csv with no change from full-12's.

Own checks in ``make signoff``: the ECO timing table and its broken tables,
scan shift through 8 chains and its broken chain, the floorplan, Vt and M7
check (``PASS m7_reservation: 6 bands, 1068 of 3195 M7 tracks (33.4%)``) and
its broken copy, the hold-setup check's broken summary, the scan restitch on two broken chains,
the four-state reset simulation, the repair bench on the final netlist (9
of 9 runs, and its broken copy fails reset_low), the clock and crossing
reports, and the views check, which fails on every fault of its broken
copy::

    PASS liberty SS: 61 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed;
      on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit
      of 30.8 to 39.1 ps, -0.0 to +1.3 ps measured
    PASS liberty FF: 62 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed;
      on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit
      of 20.6 to 26.2 ps, +0.0 to +0.6 ps measured

The views are written one corner a session, from an SDC without the port
drivers, so that the fast model does not take the slow corner's
clock-to-output delays; the check above would show that as a difference of
tens of picoseconds from sign-off at FF.

Against full-12
===============

full-12 reached the same layout in four pieces (an empty folder at 70d7dee,
then the floorplan at f1224b0, global route at 7df8ec8 and the ECO's clock
round at 5de0873). full-13 gives the same final netlist (``6_final.v``, equal
SHA-1) and the same parasitics (``6_final.spef`` equal but for its date
line), and every sign-off figure in report.json is equal to full-12's. The
synthesized netlists differ only in the source paths of Yosys's attributes,
and the final SDC only in the order of two derate lines.

========================================== ================= =================
Figure (sign-off)                          full-12           full-13
========================================== ================= =================
Setup at SS, functional mode               +26.3 ps          +26.3 ps
Hold at FF, functional / scan              +10.0 / +10.0 ps  +10.0 / +10.0 ps
Hold at SS, both modes                     +28.9 ps          +28.9 ps
Hold at TT, both modes                     +16.2 ps          +16.2 ps
Worst clock slew at TT                     38.2 ps           38.2 ps
Synthesized / placed cells                 101,375 / 101,003 101,375 / 101,003
Power at TT                                87.74 mW          87.74 mW
Static IR drop                             2.74%             2.74%
Wire length                                484,324 um        484,324 um
Mutants, main / control                    27 of 30, 19/20   27 of 30, 19/20
Detailed route                             55 min            42 min
``make signoff``, start to end             resumed 3 times   3 h 54 min
========================================== ================= =================

Not done
========

Release 1.2's clip configuration, whose ``rtl`` row is a tool row, was not
built again: it needs release 1.1's layout at commit 06c874e (about 4 hours)
and its detailed route would have shared the machine's memory with this
run's.
