======================================
place-1: first placement, flat netlist
======================================

The first synthesis of the full RTL (TAPS = 3) was flat. It gave 97,375
cells and 19,542 um\ :sup:`2` with the macros, about twice the planned 50,000
cells, so TAPS stays at 3 and the outline was set from this area at 52%:
die 202.4 x 202.5 um. Placed timing at SS, with scan flops, clock gates, OCV
and uncertainty in and ideal clocks, missed by 120 ps.

From the placement report::

    group         setup WNS    setup TNS   hold WNS     hold TNS
    clk_dpd          -120.3     -10635.2       -8.9       -164.1
    clk_qtr            18.4          0.0      -10.7      -2219.2

    slack  depth  start -> end
   -120.3     32  g_tap[2].u_tap.weight[5]$_DFF_P_/QN -> g_tap[0].u_tap.part_high_i[19]$_DFF_P_/D
   -106.4     30  g_tap[2].u_tap.weight[5]$_DFF_P_/QN -> g_tap[1].u_tap.part_high_q[19]$_DFF_P_/D

Cause
-----

Every tap registers the same row fraction (``weight``), row and select for
sample n. Flat synthesis merged the three equal registers into one flop in
tap 2, which then drove the interpolation multipliers of all three tiles
across the band. The path is not long in logic, it is long in wire and
fanout.

Fix
---

Synthesis keeps each tap as a module of its own, so that its registers stay in
its tile (run place-2). The RTL was not changed for this.

Not checked in this run: clock trees, routing, IR drop and hold after a tree.
