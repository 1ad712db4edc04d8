========================================================
full-2: second full pass, scan enable buffered, new tree
========================================================

``make signoff`` on a clean clone of commit 1f1ffc4, with ``build/`` empty.
Before the sign-off step the clone was brought to commit 12eb437, which
changes only the scan SDC, signoff/pending and run records, none of them an
input of a flow stage. Against run full-1 the flow reads its own SDC with
``scan_en`` free, the clock tree stage is that of run cts-2, and the scan SDC
bounds the hclk crossings and leaves the reset synchronizers' clears without
a removal check. The RTL is unchanged (frozen at e059eee's RTL).

.. image:: layout_full-2.png

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis
     - 09:23
     - 101,477 cells
   * - floorplan and placement
     - 09:42
     - 15 macros, placed and stitched into 8 chains of up to 1,201 flops
   * - clock tree
     - 10:00
     - setup +0.7 ps and hold +9.8 ps after repair, 5,362 hold buffers
       (6,104 in full-1)
   * - global route
     - 10:10
     - no overflow, 645,554 um of wire, setup +0.1 ps after repair
   * - detailed route
     - 10:56
     - 2,690 s, 0 markers, 0 antenna violations
   * - final and GDS
     - 11:03
     - design area 21,297 um\ :sup:`2`, 53% utilization

Clock report after the tree, placement parasitics, SS: clk_dpd 299.4 to
342.1 ps (skew 42.7), clk_half up to 333.4, clk_qtr up to 375.1 (skew
35.5), crossings 17.5 and 64.7 ps. Every target was met at FF too.

Sign-off
========

The verdict was SIGNOFF FAIL, with slack, clocks, record and electrical
failed. Clocks failed only because the pending row for the clock slew at TT
no longer had anything under it (the slew limit is now met), and record
because the recorded figures were full-1's. runs/signoff.csv was then
written again from this layout with ``signoff run --record``. Design, bench, coverage (96.1%
lines and 93.8% branches by the main bench), mutants (26 of 30, 19 of 20),
gate-level simulation, equivalence, the RTL check, structure, crossings,
macros, grid, placement, routing, DRC, LVS, constrained, exceptions, SDC,
corners, parasitics, power (87.8 mW) and IR drop (2.75%) passed.

.. list-table::
   :header-rows: 1

   * - Item
     - full-1
     - full-2
   * - setup, func and scan, all corners
     - +22.2 ps func, -97.5 ns scan
     - +28.6 ps, met in both modes
   * - hold, worst
     - -98.6 ps (scan), -3.2 ps (func FF)
     - -2.7 ps at FF, one endpoint (``scan_in[2]`` to an SI pin)
   * - removal, scan mode
     - -7.8 ps
     - met
   * - electrical slew
     - 9,507 SE pins
     - 47 data pins at SS (worst 462 ps against 320), 22 at TT, 33 at FF
   * - clock slew at TT (60 ps)
     - 65 pins over, worst 88.9 ps
     - met
   * - router markers, DRC
     - 0, pass
     - 0, pass

Our own checks all passed, and each failed on its broken input as it must:
the clock report at SS and FF, the scan shift simulation (8 chains, 0
mismatches), the final-database check (53.1% utilization, SLVT 16,747 of
103,209 cells, 6 M7 bands with 33.2% of the tracks) and the four-state
reset simulation.

Clock report on the extracted layout (``make clock-report``, ps)::

    corner slow
    PASS insertion clk_dpd   5498 sinks, min 228.5, mean 262.3, max 288.5, target 350
    PASS skew      clk_dpd  59.9 across its sinks, target 80
    PASS insertion clk_half   744 sinks, min 248.7, mean 261.8, max 272.3, target 420
    PASS insertion clk_qtr   2203 sinks, min 248.5, mean 296.8, max 322.9, target 420
    PASS skew      clk_qtr  74.4 across its sinks, target 80
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 13.8
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 76.3
    corner fast
    PASS every target; clk_dpd 149.2 to 193.3, skew 44.2; crossings 11.7 and 46.8

What is open
============

The hold miss is one scan input path at FF, 2.7 ps, which the ECO stage
(``make eco``) is written to repair but was not run on this layout. The 47
slew misses at SS are on data pins that we have not yet traced to their
drivers. The clk_dpd to clk_qtr crossing has 3.7 ps of margin at SS.
