======================================
place-2: taps kept as separate modules
======================================

Same RTL as place-1, with each tap kept as its own module in synthesis. The
scan swap now also reads the SDC again, because replacing the flops had
emptied the multicycle lists. The outline came out at die 204.0 x 204.1 um,
core 199.6 x 199.8 um, 52.0% at the floorplan and 51.5% once placed, and the
spare width went into the channels (tap channels 29.9 um, capture channel
23.9 um).

From the placement report::

    group         setup WNS    setup TNS   hold WNS     hold TNS
    clk_dpd           -55.2       -174.8       -7.7       -189.2
    clk_half           96.1          0.0       15.3          0.0
    clk_qtr            11.4          0.0      -10.8      -2355.8
    hclk               49.1          0.0       15.5          0.0

    slack  depth  start -> end
    -55.2     35  u_datapath.u_combiner.reduced_sum_i[2]$_DFF_P_/QN -> u_datapath.u_combiner.total_i[34]$_DFF_P_/D
    -41.6     34  u_datapath.u_combiner.reduced_carry_q[2]$_DFF_P_/QN -> u_datapath.u_combiner.total_q[34]$_DFF_P_/D
     +1.4     25  u_datapath.u_input.sample_q[1]$_DFF_P_/QN -> u_datapath.u_input.square_part_q[3][17]$_DFF_P_/D

The tap paths of place-1 are gone. All five failing endpoints are the top bits
of the 35-bit carry-propagate add of the DAC sum, which had a stage to itself.
The hold misses are macro inputs and ports with no clock tree yet, left for
hold repair after the tree.

Fix
---

The add is split over two stages in ``dpd_combiner``: the low 18 bits in the
first, the high 17 bits with the carry and the saturation in the second, where
only a compare and a mux stood before. The latency stays at 32 cycles, and
both benches pass on the change (run place-3).

Other figures: 101,588 standard cells placed plus 15 macros, 9,439 scan flops,
SLVT 13.9%, LVT 20.8%, RVT 65.3% of cells. M7 reservation: 6 bands, 1,062 of
3,187 tracks (33.3%).
