=============================================================
clip-4: gates placed by their drivers and loads, OR3 at x4
=============================================================

Run clip-4 repeated run clip-3 in the same build folder (copies of run
full-6's results) with two changes aimed at the setup miss of clip-2 and
clip-3: each new gate is placed at the mean of its inputs' drivers and its
output's loads, once the registers sit beside their clock leaves, and the
flag's OR3 is an x4. ``make clip`` ran from 03:15 to 03:54 UTC on 2026-12-26
(38 min 25 s on 8 threads, from release 1.1's database to GDS), and ``make
signoff-clip`` from 03:54.

.. image:: layout_clip-4.png

The picture is the ECO's final layout (``make clip-image``, 800 pixels):
cells in grey, macros in black, and in yellow the 91 nets that the ECO
routed, which run from the combiner and the receiver, left of the capture
macros, to the capture control and packers beside them.

The ECO
=======

With the new placement the ECO's own timing saw the flag's path at -1.9 ps
on estimated wires, and its setup repair, keeping 20 ps, resized three
existing cells on it (one up, two to a faster threshold)::

   clip: after the change, new nets estimated, slow corner, worst setup -1.9 ps, worst hold 16.5 ps
   [INFO RSZ-0051] Resized 3 instances: 1 up, 0 up match, 0 down, 2 VT
   clip: after setup repair, new nets estimated, slow corner, worst setup 23.6 ps, worst hold 16.5 ps

Hold repair at FF added 3 buffers, SS none. The finish step legalized 44 new
or resized cells and listed 91 nets (88 in clip-3, the three more being the
resized cells' outputs). The router needed one attempt: 523, 66, 55, 2, 2 and
0 violations, 18 min 57 s, 30.6 GB at its peak.

Sign-off
========

The sign-off command ran from 03:54 to 04:18 on the patched benches and with
the frozen table of clip-3's lists (the three nets of the resized cells,
``_030041_``, ``_030067_`` and ``_030079_``, were not yet in it). Verdict:
SIGNOFF FAIL on ``goals`` (setup), with ``rtl``, ``frozen`` and ``record``
open in signoff/pending. Passed: lock, design, bench, coverage (99.3 /
97.7%), mutants (27 of 30, 19 of 20), gatesim (24 of 24), size, equiv,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - full-6 (release 1.1)
     - clip-4
   * - placed cells
     - 101,286
     - 101,329
   * - cells added, removed, resized, moved (frozen)
     -
     - 43, 0, 3, 0
   * - nets rerouted (frozen)
     -
     - 125 (91 by the ECO)
   * - setup, func SS
     - +23.6 ps
     - +2.0 ps
   * - hold, FF / SS
     - +10.0 / +31.7 ps
     - +10.0 / +31.7 ps
   * - worst clock skew
     - 53.9 ps
     - 53.4 ps
   * - power at TT, IR drop
     - 87.73 mW, 2.75%
     - 87.74 mW, 2.75%
   * - excepted endpoints
     - 5,126
     - 5,130

The frozen check passed on ports, pins, pin order, outline, placement, the
clock tree (its five new sinks excepted), M7, V6 and V7, and failed on M1 to
M6 and V1 to V5, where 34 nets beside the ECO's 91 had changed, among them
clock trunks (``clk_qtr``, ``clknet_0_clk_dpd``, ``clknet_0_hclk``,
``g_tap[2].u_tap.bus_clock``, ``u_ctrl.u_copy.gated_clk``). The ``rtl`` check
failed as in clip-2 and clip-3.

Sign-off counts four excepted endpoints more than in full-6. The new path
from ``hold_clamped`` into ``output_clipped``, under the holding registers'
multicycle pair (setup and hold), is one pin counted under two lines; the
other two were not traced. Of full-6's own two more than release 1.0's,
both are one pin counted under two lines: the scan input of
``g_tap[2].u_tap/bus_data[29]``, which release 1.1's restitched chain 4
enters from the loader's ``shadow_data[8]`` through the lockup latch
``scan_lockup_4_790`` on the loader's clk_qtr gate. The loader-bus
multicycle pair (constraints/urmia_dpd_func.sdc, lines 121 and 123) names
the clk_qtr clock and the whole ``bus_*`` registers, so it takes in that
scan input too. It is safe there: the register loads only in phase 2, which
the RTL assertion ``bus_loads_in_phase_2`` checks, and scan_en is held at 0
in functional mode, so the flop never takes its scan input then. It is not
needed: the hop has +298.4 ps of setup and +542.8 ps of hold at SS without
it, and scan mode times it single-cycle with +4,528 ps. The constraint's
reason speaks of the loader's bus only, which is a weakness of its text;
release 1.1's SDC is frozen, so it stays.

Setup at SS is now +2.0 ps, on the I side of the same flag::

     16   13.1467    0.0884    0.0491    1.0660 ^ _080808_/Y (AO21x2_ASAP7_75t_L)
      1    1.9820    0.0350    0.0432    1.1092 v clip_cell_1/Y (NAND2x1_ASAP7_75t_R)
      1    3.6092    0.0377    0.0859    1.1951 v clip_cell_2/Y (OR3x4_ASAP7_75t_R)
                     0.0379    0.0014    1.1965 v u_datapath.u_combiner.output_clamped$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         0.0020   slack (MET)

The x4 OR3 is slower than the x1 was (86 ps against 69 ps), and the select
that feeds it drives 16 loads at 88 ps of slew. The flag takes two gates
after the latest overflow select, where the output registers take one, so
sum stage 3 has no room for it at the placement that the ECO gives it, and
the ECO's repair cannot see that before the wires are routed. Three runs
(clip-2 to clip-4) missed the ECO's setup goal of +20 ps: +3.4, +2.7 and
+2.0 ps, the worst path each time the flag's. The next attempt is a sizing
round on the routed and extracted layout, as release 1.1's timing ECO does,
which these runs did not have.

Own checks
==========

``make signoff-clip`` ran release 1.1's own checks on this layout after the
sign-off command, each with its broken input: scan shift through all 8
chains (pass; the broken chain fails alone), the floorplan and scan targets
(pass, 52.8% utilization, SLVT 16,741 of 101,329 cells, 6 M7 bands kept),
the skew report at SS and FF in both modes (pass; at SS clk_dpd 43.3,
clk_half 22.6, clk_qtr 59.6, hclk 36.5 ps, crossings 13.9 and 60.9 ps; the
tight run fails), the crossing report (pass; the broken SDC fails), the
frozen table against the ECO's lists (equal; the broken lists fail), the ECO
timing table (after: setup +2.0 ps at SS, hold +10.0 ps at FF; the broken
tables fail), the four-state simulation of the patched RTL (pass; without
the datapath's reset it fails), and the hand-off views with their check
(pass, models -31.5 to +1.3 ps against sign-off at SS and -20.8 to +0.6 ps
at FF; the broken views fail on every fault). ``make signoff-clip`` exited 2,
from the sign-off command's verdict alone.
