=====================================================================
dev-1: hold repaired one corner a session, through sign-off
=====================================================================

Run dev-1 took run full-5's placed database (equal to full-4's) through the
flow of commit d7f95d0 to sign-off: hold repaired one corner a session at
the tree stage, after global routing and in the ECO's timing round, the
fanout limit of 64 from the tree stage on, and the 20 ps hold guard on the
output ports. The placement stages were not run again (their stamps and
databases were copied from full-5), so this is a trial of the stages from
the clock tree on and not a release run. ``make signoff`` ran in a clean
clone of d7f95d0 with the machine's PATH only and an empty HOME, 8 threads,
from 13:01 to 16:33 (3 h 33 min), exit status 0. The scan chains are still
those stitched at placement, and the split buffers are not yet sized for
routing (runs fanout-1 and grt-2 add both).

Results
=======

Sign-off gave SIGNOFF PASS in both modes at SS, TT and FF::

  PASS  slack        42 of 42 items passed, 406 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check of our own in ``make signoff`` passed and failed on its broken
input (ECO timing, scan shift, final floorplan check, hold setup check,
four-state simulation, skew and crossing reports, hand-off views).

The tree stage repaired hold at FF alone (4,089 buffers inserted, 3,759 left
after the stage's own cleanup) and found nothing to repair at SS alone.
After global routing FF alone added 145. Setup at SS stayed at +0.5 and
+0.4 ps through both hold sessions. The ECO's clock round added two delay
buffers, and its timing round found no net over the slew limit (its slew
report is empty, so nothing was split) and repaired 100 FF endpoints under
the 10 ps margin with 98 buffers; SS alone had nothing to repair::

  eco: hold phase, before repair, fast corner, worst setup 291.7 ps, worst hold 5.1 ps
  [INFO RSZ-0046] Found 100 endpoints with hold violations.
  eco: hold phase, before repair, slow corner, worst setup 27.9 ps, worst hold 28.3 ps

Both ECO rounds routed in one attempt with 0 markers. On this layout no pin
met the DRT-1231 stop (run eco-plain gives its cause).

.. list-table:: Run full-4 (release 1.0) against dev-1
   :header-rows: 1

   * - Figure
     - full-4
     - dev-1
   * - Placed cells (sign-off)
     - 103,522
     - 102,224
   * - Hold buffers of the final layout (``make hold-buffers``)
     - 5,394
     - 3,985
   * - Power (sign-off, mW)
     - 87.75
     - 87.77
   * - Setup WNS at SS, both modes (ps)
     - +23.5
     - +27.9
   * - Hold WNS at FF / SS, both modes (ps)
     - +9.5 / +28.4
     - +7.9 / +28.3
   * - Skew clk_dpd / clk_half / clk_qtr / hclk at SS (ps, target 80)
     - 43.0 / 22.9 / 53.5 / 36.8
     - 43.4 / 23.8 / 56.1 / 36.2
   * - Crossing skew clk_dpd to clk_half / clk_qtr at SS (ps, target 80)
     - 15.1 / 63.1
     - 14.5 / 60.1
   * - Utilization (sign-off, %)
     - 53.2
     - 53.0
   * - Routed wire (um)
     - 486,996
     - 483,404
   * - ECO route attempts, clock round / timing round
     - 3 / 2 (full-5)
     - 1 / 1
   * - Stage times from the tree on (min)
     - tree 21, global route 11, detailed route 50, ECO clock round 80,
       ECO timing round and GDS 61, sign-off and checks 44 (full-5)
     - tree 22, global route 11, detailed route 44, ECO clock round 36,
       ECO timing round and GDS 42, sign-off and checks 50

``make hold-buffers`` classed the buffers of both final layouts at FF with
the flow's SDC (dev-1: 21 minutes, 4 threads). The slack is the worst FF
hold slack through a buffer of the class.

.. list-table:: Hold buffers of the final layout by class, full-4 against dev-1
   :header-rows: 1

   * - Class
     - full-4
     - dev-1
     - Worst slack, full-4 (ps)
     - Worst slack, dev-1 (ps)
   * - crossing clk_dpd to clk_qtr, into SRAM
     - 3,476
     - 2,443
     - 68.7
     - 37.8
   * - crossing clk_dpd to clk_qtr, into registers
     - 113
     - 0
     - 46.0
     - none
   * - crossing clk_dpd to clk_half, into registers
     - 107
     - 3
     - 74.2
     - 30.9
   * - other crossings (clk_half to clk_dpd, clk_qtr to clk_half)
     - 11
     - 2
     - 17.4
     - 16.4
   * - data within one clock
     - 143
     - 112
     - 11.8
     - 11.4
   * - scan shift, distant and sibling leaves
     - 969
     - 989
     - 10.1
     - 10.4
   * - input ports
     - 444
     - 436
     - 27.8
     - 26.4
   * - output ports
     - 131
     - 0
     - 153.5
     - none
   * - total
     - 5,394
     - 3,985
     -
     -

The split saves 1,409 buffers, 1,033 of them on the packers' paths into the
SRAMs. The worst FF slack through that class fell from 68.7 to 37.8 ps on
the extracted layout, above the 23.6 ps that run holdsplit-grt estimated at
placement. Classed at SS the same way (the script run with
``DPD_HOLD_CORNER=slow`` on dev-1's final layout), the class keeps 147.4 ps
at worst, and every other class at least 41.1 ps. The output ports need no hold
buffer at FF even with the 20 ps guard. The scan class stays as it was,
since dev-1's chains are those stitched at placement.

Cells fell by 1,298, but power rose by 0.02 mW, so the target of less
power than release 1.0 is not met by this run. The macros draw 74.2 of the
87.8 mW, and the cells' internal and switching power rose by 0.011 and
0.005 mW. The buffers that the fanout limit adds (116 at the tree stage, 60
at global route) take back part of what the hold split saves. FF hold after
the ECO reads +7.9 ps against +9.5 in full-4, above the 5 ps that the
release asks.

Not checked here: the from-empty rebuild (placement was copied), and the
scan restitch and split-buffer sizing that later commits add.
