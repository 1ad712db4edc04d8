================================
place-3: DAC sum over two stages
================================

Commit e059eee, built from a clean checkout with ``make place place-report``
(8 threads) after the CI run of the same checkout. The only design change
from place-2 is the DAC sum in ``dpd_combiner``, now added over two stages.
Setup is met at SS in every clock group with ideal clocks, so the placed
database is within the 5% aim and the next work is the clock tree.

From the placement report::

    group         setup WNS    setup TNS   hold WNS     hold TNS
    clk_dpd             1.2          0.0       -6.5       -241.6
    clk_half           44.3          0.0       11.8          0.0
    clk_qtr            20.0          0.0      -10.9      -2312.6
    env_clk           850.6          0.0       62.5          0.0
    hclk               43.7          0.0       15.5          0.0

    slack  depth  start -> end
      1.2     27  u_datapath.u_input.sample_q[6]$_DFF_P_/QN -> u_datapath.u_input.square_part_q[1][16]$_DFF_P_/D
      5.8     24  u_datapath.u_combiner.low_total_q[18]$_DFF_P_/QN -> u_datapath.u_combiner.output_q[12]$_DFF_P_/D

    Utilization 51.5% (cells, taps and macros over a 40104 um2 core)
    Standard cells 102505, macros 15
      LVT   21669   21.1%
      RVT   64254   62.7%
      SLVT   16582   16.2%

The combiner's paths now have 24 levels with 6 ps to spare, and the input
stage's squarers (24 to 27 levels) are the worst at 1.2 ps. Both are likely
to fail once the clock tree and wires are real, so they are the first
candidates for another stage (latency has 12 cycles of room).

The hold misses are on clk_qtr and clk_dpd endpoints at macro inputs and
ports before any clock tree. They are left for hold repair after the tree.

Not run here: clock tree, routing, IR drop, the full sign-off run.

.. image:: layout_place.png
