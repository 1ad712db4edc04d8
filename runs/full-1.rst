===========================================
full-1: first full pass from a clean checkout
===========================================

``make signoff`` on a clean clone of commit 9e57d36, with ``build/`` empty:
synthesis, floorplan, placement with scan stitching, clock tree, global and
detailed routing, fill, the final database with its parasitics, GDS, then
``signoff run`` and our own checks. The back end ran on 8 threads. The RTL is
that of commit e059eee, unchanged since.

.. image:: layout_full-1.png

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis
     - 06:08
     - 101,477 cells
   * - floorplan and placement
     - 06:25
     - 102,285 standard cells and 15 macros, 51.4% utilization, SLVT 16.2%.
       With ideal clocks at SS the worst setup path is -0.6 ps on an input
       squarer (``make place-report``); the tap channels are 53.1 to 56.8%
       full and the capture channel 30.9%
   * - clock tree
     - 06:44
     - setup +0.7 ps and hold +9.8 ps after repair, 6,104 hold buffers
   * - global route
     - 07:12
     - no overflow, 16.2% of the resources used, 640,641 um of wire, setup
       -0.3 ps after repair, 146 hold buffers
   * - detailed route
     - 08:52
     - 64 iterations in 3,400 s, 0 markers, 0 antenna violations
   * - final and GDS
     - 08:59
     - 109,123 standard cells with fill, setup +22.2 ps, hold -3.1 ps in the
       flow's own report

Global routing, by layer::

    M2   889594  280026  31.48%   0 / 0 / 0
    M3  1177593  371700  31.56%   0 / 0 / 0
    M4   901149   80982   8.99%   0 / 0 / 0
    M5   951836   57816   6.07%   0 / 0 / 0
    M6   683600   34456   5.04%   0 / 0 / 0
    M7   508434     937   0.18%   0 / 0 / 0

Sign-off
========

The verdict was SIGNOFF FAIL, with slack, clocks, electrical and record
failed. Every other check passed: design, bench, coverage (96.1% lines and
93.8% branches by the main bench alone), mutants, gate-level simulation,
equivalence and the RTL check, structure, crossings, macros, grid,
placement, routing (no marker), DRC, LVS, power (85.7 mW, 74.2 mW of it in the
macros) and IR drop (2.72% against 3%). The DRC deck ran on 89 of the die's
441 windows, and 33,194 markers in 17 rules that stock blocks also break were
not judged. LVS traced metal and vias to the cells' pins and extracted no
devices, since the kit has no LVS deck.

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Endpoints
   * - setup, scan mode, SS/TT/FF
     - -88.3 to -97.0 ns, ``scan_en`` to SE pins
     - 9,461 of 29,307
   * - output setup, scan mode
     - -97.5 ns, ``scan_en`` to ``scan_out[2]``
     - 8 of 89
   * - hold, scan mode
     - -98.6 ps, ``u_host.u_sender.cmd_data`` to ``u_ctrl.u_receiver.config_data``
     - 45 to 59
   * - removal, scan mode
     - -7.1 to -7.8 ps, ``hresetn`` to the reset synchronizer
     - 4 of 4
   * - hold, func mode, FF
     - -3.2 ps, ``u_env.line_data`` shift path to SI
     - 4 of 19,822
   * - electrical, both modes
     - 9,507 SE pins over the slew limit, ``scan_en`` at 11,420 fF, and no
       buffer behind the ``scan_en`` port
     -
   * - clock slew at TT
     - 88.9 ps at ``u_supply.product_valid`` (limit 60)
     - 65 of 9,501 pins
   * - record
     - no row in runs/signoff.csv yet
     -

Functional timing at SS met setup by 22.2 ps (``make path-report``, on the
input squarers, the tap products and the DAC sum), and the supply estimate
enters clk_dpd as a single-cycle path with 659.7 ps to spare.

Clock report on the extracted layout (``make clock-report``, ps)::

    corner slow
    PASS insertion clk_dpd   5498 sinks, min 250.5, mean 302.5, max 332.7, target 350
    FAIL skew      clk_dpd  82.2 across its sinks, target 80
    PASS insertion clk_half   744 sinks, min 256.3, mean 267.5, max 289.4, target 420
    PASS insertion clk_qtr   2203 sinks, min 308.7, mean 330.0, max 396.5, target 420
    FAIL skew      clk_qtr  87.8 across its sinks, target 80
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 64.4
    FAIL crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 101.0
    corner fast
    PASS every target; clk_dpd 164.5 to 215.6, skew 51.1; crossings 38.5 and 70.8

Cause and fix
=============

The functional SDC held ``scan_en`` at 0, as sign-off's functional mode
must, and the flow read the same file. A net held constant is neither
buffered nor repaired, and the port got no input buffer, so the 9,493 scan
enable pins hung on the bare port net with 225 ns slews. In scan mode every
shift path then missed. The flow now reads its own SDC
(``constraints/urmia_dpd_flow.sdc``), which sources the functional SDC and
frees ``scan_en``; sign-off keeps the functional SDC.

The scan hold misses are the hclk to clk_qtr crossings. Both clocks come
from their own ports at 10 ns in scan mode, and the scan SDC timed these
paths as ordinary single-cycle capture paths, 190 ps of clk_qtr tree against
150 ps of hclk tree. The scan SDC now bounds them as the functional SDC does.

Our clock report reads clk_half and clk_qtr without the clk_dpd tree ahead of
their gates in scan mode (OpenSTA passes no edge through a gate whose test
enable is held), so its scan-mode crossing figures (up to 222 ps) are not
real and carry no target there. Sign-off's own timer traces the clock
through the held gates, as the hold report above shows.

The clock slew at TT, the clk_dpd and clk_qtr skew and the clk_dpd to
clk_qtr crossing are addressed by the tree changes of run cts-2. The removal
misses on the hresetn synchronizer in scan mode, where the synchronizer is
bypassed, are not addressed yet. Run full-2 rebuilds the layout with these
changes.
