==================================================
full-3: closure run, hold and slew fixed at source
==================================================

One clone of the repository built this run from an empty ``build/`` at
commit d95a73d and was moved forward between stages, each time before the
stage whose inputs had changed. Every stage ran with inputs identical in
content to those of commit 14dd267, on which ``make signoff`` then ran and
reused them: synthesis to placement as at d95a73d (the flow of 1f1ffc4), the
tree stage and global and detailed routing as at 0ff48ff, the final stage as
at 5d5e463, the ECO as at b08fdb7. The RTL is the frozen RTL of e059eee.
Threads were pinned at 8 for every flow stage.

.. image:: layout_full-3.png

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, placement
     - 5 + 20 min
     - 101,477 cells, 15 macros, 8 scan chains
   * - clock tree and repair
     - 29 min
     - 25 buffers on 12 nets from the ``test_mode`` repair, 5,541 hold
       buffers (5,362 in full-2), setup +0.7 ps and hold +9.8 ps in the
       flow's timer
   * - global route
     - 14 min
     - no overflow, 646,374 um of wire, setup +0.1 ps, 141 hold buffers,
       9 buffers on 6 nets, no slew violator, every slew at least 21.8%
       under its limit
   * - detailed route
     - 61 min, 31.9 GB
     - 0 markers
   * - final and GDS
     - 8 min
     - 109,226 instances with fill, 53.2% utilization
   * - ECO
     - 4 min repair, 63 min route (three attempts), 7 min final and GDS
     - 31 hold buffers, one net split, 90 new or resized cells, 182 nets
       rerouted, 0 markers
   * - ``make signoff``
     - sign-off 21 min beside our own checks, 71 min in all, exit status 1 for the skew report
     - SIGNOFF PASS; our skew report misses one target by 0.7 ps

Misses of full-2, by class
==========================

Hold at input ports
-------------------

In full-2 sign-off reported::

    Startpoint: scan_in[2] (input port clocked by clk_dpd)
    Endpoint: g_tap[1].u_tap/qq_part[0][19]$_DFF_P_
      0.1785   data arrival time
     -0.0027   slack (VIOLATED)

The flow's repair had held its 10 ps margin on this path at global route
(worst hold +10.03 ps), so neither port paths skipped nor a zero margin was
the cause. The path lost 12.7 ps from global route to sign-off, against about
3 ps inside the block. The port budget counts from the register nearest the
mean clock arrival, and that register is chosen anew in each session: the
flow chose ``u_datapath.tap_sample_q[1]`` at 137.7 ps with both corners
loaded and estimated wires, sign-off chose a register at 146.0 ps at FF on
the extracted layout. The port net itself is long (13.4 ps of wire at FF).
Five more port paths ended under 10 ps (``fb_i[12]`` at 3.4 ps).

The tree stage now repairs every input port with 20 ps beyond the flow's
margin (``cts_finish.tcl``). On full-2's tree database the same path then
read -8.8 ps before repair. In full-3 the flow added 179 more hold buffers
at the tree stage, and sign-off reads hold met on every path at every corner,
ports included, already on the layout before the ECO.

Slew
----

The 47 pins of full-2 lay on three nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Worst slew at SS
     - Cause
   * - ``test_mode``
     - the port
     - 5 over 60 x 120 um
     - 337 ps
     - held by case analysis, so never buffered or repaired
   * - ``test_mode`` inverted
     - INVx1
     - 5 over 120 um
     - 462 ps
     - as above
   * - a correlator select (``left_index[0]`` inverted)
     - INVx5
     - 86 over 20 x 27 um
     - 347 ps
     - under the limit at global route, over it after detailed route

The first two are a repair cause: the flow reads the functional SDC, which
holds ``test_mode`` at 0, and the resizer leaves constant nets alone. The
tree stage now repairs design rules once with the hold on ``test_mode``
lifted, at 20% margin; on full-2's tree database this fixed all 12 violators.
The third is a routing cause: global route counted 10 violators (the
``test_mode`` pins) and the finished layout 47. Repair after global route now
keeps 20% of the slew and capacitance limits.

The base layout of full-3 then met the limit at SS and TT, but at FF 19 pins
of one net were over (sign-off, before the ECO)::

    _091207_/A    0.320000    0.325902   -0.005902 (VIOLATED)

This is the same select, now with 105 loads under a BUFx10. Its slew is set
by the wire, rose 27% from global route to the extracted layout, and is
highest at FF, where the loads' pins are larger. The ECO splits the loads of
any net still over the limit by position, under a copy of the driver at the
centre of the far half (53 of 105 loads here), because the resizer's design
repair stops on the routed database with RSZ-0074. A fanout limit in the
repairs before routing would remove the cause, and is not yet in the flow.

Thin clock margins
------------------

The tree stage is unchanged from full-2. On full-2's extracted arrivals the
clk_qtr spread of 74.4 ps runs from the ``u_ram_fb`` clock pin, the earliest
clk_qtr sink at 248.5 ps, to the far leaves of the ``u_ctrl.u_copy`` gate at
322.9 ps, three buffer levels below the gate with 60 ps of tree wire. The
clk_dpd to clk_qtr crossing skew of 76.3 ps is the packer gate's registers,
24 ps earlier than the other clk_dpd registers, against the capture control
gate, which hangs under the three delay buffers that hold the clk_qtr
registers back. The tree's balancing reads placement estimates, which put
each branch late by a different amount (41 to 92 ps at SS). One more delay
buffer on the packer gate's feed and on the ``u_ram_fb`` and ``u_ram_out``
feeds gives 50.8 and 60.4 ps by arithmetic on those arrivals. That change was
not built. The figures of full-3 are below.

.. list-table:: Own skew report on the extracted layout of full-3 after the ECO (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Target
   * - clk_dpd insertion, skew
     - 289.3, 60.6
     - 193.9, 44.3
     - 350, 80
   * - clk_half insertion, skew
     - 270.6, 22.9
     - 183.9, 20.3
     - 420, 80
   * - clk_qtr insertion, skew
     - 321.9, 73.5
     - 212.9, 43.2
     - 420, 80
   * - crossing clk_dpd to clk_half
     - 15.2
     - 10.5
     - 80
   * - crossing clk_dpd to clk_qtr
     - 80.7 (miss)
     - 50.4
     - 80

The worst crossing pair is ``u_capture.u_control.feedback_select[0]`` at
309.6 ps against ``u_capture.u_feedback_packer.word[13]`` at 228.9 ps, the
same two registers as in full-2, and the figures are the same in scan mode.
With the tree stage unchanged, routing moved this pair from 76.3 to 80.7 ps.
The 10 ps margin that the closure asked for is not had on this pair, nor on
clk_qtr's skew (6.5 ps); the fix above is the next change to the tree stage.

Hold buffers
------------

On full-2 (``make hold-buffers``, FF, 5,122 buffers found in the final
database, all BUFx2):

.. list-table::
   :header-rows: 1

   * - Path
     - Buffers
     - Share
   * - clk_dpd packer registers into the capture SRAMs' ``wd_in`` (clk_qtr)
     - 3,476
     - 67.9%
   * - scan shift between leaves that meet higher in the tree
     - 646
     - 12.6%
   * - scan shift between sibling leaves
     - 250
     - 4.9%
   * - input ports
     - 248
     - 4.8%
   * - output ports (envelope)
     - 131
     - 2.6%
   * - clk_dpd into clk_qtr and clk_half registers
     - 220
     - 4.3%
   * - other data within one clock
     - 151
     - 3.0%

The dominant class has three parts per SRAM pin: about 52 ps that the SRAM
model's flat 50 ps hold time needs on a short path, about 26 ps from the
placement estimate of the SRAM clocks, and about 36 ps because a session
with both corners loaded gives the fast corner the slow latency of a divided
clock up to its gate. Repairing one corner per session on full-2's tree
database needed 3,785 buffers instead of 5,232, and stitching the chains by
leaf after the tree cut the scan hops that change leaf from 3,799 to 571 and
the buffers by 946 more. Neither is in the flow yet, so full-3 has 5,541
at the tree stage, 141 at global route and 31 in the ECO.

Scan-mode clock report
----------------------

In scan mode ``test_mode`` holds each divider gate's test enable at 1, and
the timer then starts clk_half and clk_qtr at their gates, 123.0 and 99.3 ps
short at SS on full-2. The reports now time those gates by their normal arc
(``scripts/divided_clocks.tcl``), fail where a divided clock has no arrival
after the port edge, and give scan mode the functional targets. The ECO's own
timing tables had the same fault: they read 46.7 ps hold misses in scan mode
on crossings that sign-off times as met, and now trace the clocks the same
way.

The ECO stage
=============

``make eco`` reads the base final database and its parasitics, repairs setup
(none needed) and hold to 10 ps at both corners, splits nets over the slew
limit, legalizes with every other cell locked, and routes the changed nets.

.. list-table::
   :header-rows: 1

   * - Flow timer, ps
     - before the ECO
     - after the ECO
   * - func SS setup / hold
     - +23.5 / +25.4
     - +23.5 / +28.4
   * - func FF setup / hold
     - +292.3 / +5.8
     - +292.3 / +9.5
   * - scan SS setup / hold
     - +4,483.2 / +25.4
     - +4,483.4 / +28.4
   * - scan FF hold
     - +5.8
     - +9.5

The router stopped with DRT-1231 (a pin without access point) on
``g_tap[0].u_tap/iq_part[3][11]`` SE, a net that the ECO had not touched,
with no new cell nearer than 2 um. Rerouting all 3,862 nets of the cells
within 1 um of an ECO cell stopped on the same pin and was taken back. The
stage now retries: each attempt routes the nets of the pins that the one
before reported from fresh access points. The first attempt stopped on that
SE pin, the second on an SRAM pin (``u_ram_odd0`` ``wd_in[1]``), the third
routed with no marker. An early version with the resizer's design repair
stopped with RSZ-0074 on full-2's database, so slew is split by our own code.

Sign-off
========

The sign-off command, run by ``make signoff`` on the ECO variant::

    PASS  electrical   13 of 13 items passed, 393 s
    PASS  slack        42 of 42 items passed, 400 s
    PASS  gatesim      18 of 18 items passed, 870 s
    PASS  ir           2 of 2 items passed, 894 s
    PASS  drc          3 of 3 items passed, 1093 s
    PASS  mutants      2 of 2 items passed, 1191 s
    PASS  clocks       28 of 28 items passed, 1273 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other group passed as well. Lock was not applicable in the clone, whose
folder has no locked copy beside it; ``signoff lock`` passes in the project.
Setup is +23.5 ps at SS and hold +9.5 ps at FF in both modes, power 87.7 mW,
IR drop 2.75%, 53.2% utilization, 16,751 of 103,520 cells SLVT. The main
bench alone covers 98.9% of lines and 97.2% of branches and catches 26 of 30
and 19 of 20 mutants. ``signoff run --release`` on the same build, with its
own output folder, gave SIGNOFF PASS too, and ``signoff run --record``
wrote runs/signoff.csv from this layout.

Our own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO timing tables
     - pass, no negative slack after the ECO in either mode or corner
   * - scan shift, 8 chains (1,201 x 7 and 1,066 flops)
     - pass, 0 mismatches; fails on chain 3 alone with one input tied low
   * - final-database check
     - pass (53.2%, SLVT 16,751 of 103,520, 233 pins, 9,473 scan flops,
       M7 bands); the placed copy with one fault of each kind fails
   * - four-state reset simulation
     - pass
   * - skew report
     - **fail**: clk_dpd to clk_qtr crossing 80.7 ps at SS against 80, in
       both modes; every other target met. The tight run fails as it must.
   * - crossing path report
     - pass, no false or unconstrained crossing, every exception with its
       reason; the damaged SDC fails on all three faults
   * - hand-off views
     - pass: LEF and GDS outline on the frozen die, 233 pins on their edges, M9 supplies, 6 open M7 bands, the netlist that sign-off read, 8 chains, SPEF, hand-off SDC within 0.1 ps of sign-off's port slacks, models within 25 ps (worst 10.7 ps); the damaged copy fails on every part

Before and after
================

.. list-table::
   :header-rows: 1

   * - Item (sign-off unless noted)
     - full-2
     - full-3
   * - setup, worst, both modes
     - +28.6 ps
     - +23.5 ps at SS
   * - hold, worst, both modes
     - -2.7 ps at FF (``scan_in[2]``)
     - +9.5 ps at FF, +28.4 ps at SS
   * - slew over 320 ps, SS / TT / FF
     - 47 / 22 / 33 pins, worst 462 ps
     - 0 / 0 / 0 (19 pins at FF before the ECO, worst 325.9 ps)
   * - clk_dpd to clk_qtr crossing skew at SS (own report)
     - 76.3 ps
     - 80.7 ps (miss)
   * - clk_qtr skew at SS (own report)
     - 74.4 ps
     - 73.5 ps
   * - hold buffers, tree / global route / ECO
     - 5,362 / 127 / not run
     - 5,541 / 141 / 31
   * - power, IR drop
     - 87.8 mW, 2.75%
     - 87.7 mW, 2.75%

What failed or was not checked
==============================

* Our skew report misses the crossing skew target by 0.7 ps (above). The
  block is therefore not released, although the sign-off command passes.
* Clock margins under 10 ps: the crossing above and clk_qtr's skew (73.5 ps,
  6.5 ps of margin). The proposed delay buffers were not built.
* The hold buffers are classified on full-2, not on this layout
  (``make hold-buffers`` takes about 21 minutes and was not run here). The
  two structural fixes (one corner per repair session, chains stitched by
  leaf after the tree) are measured on full-2's tree database only.
* The fanout limit that would remove the slew cause before routing is not in
  the flow; the ECO split covers the one net.
* The ECO router needed three attempts (about 20 minutes each) because of
  DRT-1231 on untouched pins; why those pins lose their access points was not
  found.
* The ECO timing tables have no run on a broken input.
* Five checks of the main bench added in run mutants-2 were not seen to fail
  on a bad input (listed in runs/mutants-2.rst).
* The integration notes' budget and model tables are still full-2's views.

CI
==

``.ci/run`` on a clean clone of commit 14dd267 with HOME empty passed in
1,511 s, while three sign-off runs and the views of this run shared the
machine; on b4412e2 it passed in 1,252 s beside the ECO's router. The coverage
check that CI now runs took 120 s of it.
