========================================================
cts-2: clock tree against the insertion and skew targets
========================================================

The clock tree stage was run alone (``do-4_1_cts do-4_cts``, 3 threads)
on two placed databases of the same RTL: the placement that cts-1's
scripts were last measured on, and the placement of the current commit.
Each change below was first tried on the tree alone, without the timing
repair, and the scripts as they now stand were then run through the whole
stage on the current placement. All figures are from
``scripts/clock_report.tcl`` with placement parasitics (clock wires
estimated on M5), late arrivals of the rising edge at register clock pins,
in ps.

Cause
=====

The committed scripts left clk_dpd at 296 to 425 ps at SS, a skew of 129 ps,
and clk_qtr up to 445 ps. Reading the paths of the earliest and latest sink
of every branch gave five causes.

1. The leaf clusters were too large. With 40 registers over up to 80 um, a
   leaf buffer drove about 70 fF, its registers saw 93 ps slews and lay
   25 ps apart, and the last tree level ran 89 um wires to the leaf
   buffers::

     clkbuf_4_13_0_clk_dpd   Y  302.4  slew  57.3           fanout 11
     clkbuf_leaf_89_clk_dpd  A  337.7  slew 115.4  89.4 um
     clkbuf_leaf_89_clk_dpd  Y  399.1  slew  52.3           fanout 41
     ...part_high_i[5]/CLK      425.5  slew  93.1  72.4 um

2. Every gate's feed buffer stood at the nearest pin of the root net, which
   was often the feed buffer of another gate, so the root net ran across the
   die. Its loads saw the edge at 123 ps with a 266 ps slew, against 36 ps at
   the root buffer.

3. The divider gates were fed through a buffer of their own, and their
   branches hold a second level of gates. Even fed from the root net, the
   clk_qtr branch was late::

     [INFO FLW-0913] u_clock_reset.u_qtr_gate: +56.4 ps off, fed from clk_dpd_root at 124.3 ps for 67.8 ps, 0 delay buffers

   The balancing then held clk_dpd's own registers at the latency cap, and
   the gated branches of clk_dpd landed up to 100 ps from its earliest sinks.

4. The balancing did not settle. An early gate was moved to the earliest net
   near it, whatever its arrival, and jumped back and forth::

     [INFO FLW-0913] u_capture.u_packer_gate: -22.6 ps off, fed from clknet_5_14__leaf_clk_dpd at 339.7 ps for 129.9 ps, 0 delay buffers

   Its target stayed at the own registers' latency of the first pass while
   the feeds moved load around the upper nets, SRAM feeds had no delay
   buffers and drove the 25 fF macro pin at the end of a long wire (up to
   190 ps from the tree net), and delay buffers were measured on one spot
   before legalization spread them apart.

5. The tree builder ran long wires to a few far groups of registers. In the
   u_ctrl.u_copy gate's tree, 122 registers sat behind a 118 um wire after a
   repair buffer and arrived 40 to 60 ps after the rest of the branch.

The placement estimate was compared with the extracted parasitics of an
earlier routed scratch layout. It reads long clock wires 10 to 30% slower
than extraction and short leaf wires somewhat faster, so it is pessimistic
at the upper levels. M5 was kept for the estimate in the builder and in the
report, because clocks are routed on M5 to M7.

Fix
===

The changes are in ``flow/cts.mk`` and ``flow/scripts/cts_finish.tcl``.

* Leaf clusters of at most 20 registers within 30 um (236 leaf buffers for
  clk_dpd instead of 115), and BUFx16f for the tree, feeds and delays,
  which brings the clk_dpd registers 14 ps earlier than BUFx12.
* A feed buffer stands at the nearest pin of its tree net that is not
  another feed. The root net now runs from the root buffer to the tree's
  first buffer only, 112 um away, which sees the edge at 92 ps.
* Both divider gates stand beside the first buffer of the clk_dpd tree and
  hang on the root net without a buffer (FLW-0918).
* Registers more than 20 ps off their tree's median move to a leaf in line
  with it within 30 um (FLW-0917), and leaf buffers more than 20 ps off are
  fed from an earlier net near them or through delay buffers (FLW-0919).
* In the balancing, an early gate moves once to the point near it that its
  own subtree lines up, and after that every gate only gains or loses delay
  buffers. The target follows the own registers in every pass. SRAMs get a
  buffer at the pin and then delay buffers the same way. After
  legalization every gate and SRAM is measured once more and corrected.

Results
=======

Before is the committed scripts on the earlier placement. After is the
whole stage, with the timing repair, on the current placement.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Target
     - Before, SS
     - After, SS
     - Before, FF
     - After, FF
   * - clk_dpd insertion, min to max
     - max 350
     - 296.5 to 425.5
     - 293.1 to 357.1
     - 210.3 to 299.6
     - 211.9 to 252.8
   * - clk_dpd skew
     - 80
     - 129.0
     - 64.0
     - 89.2
     - 40.9
   * - clk_half insertion, min to max
     - max 420
     - 353.2 to 404.0
     - 316.6 to 346.6
     - 245.1 to 281.7
     - 220.6 to 249.9
   * - clk_half skew
     - 80
     - 50.8
     - 30.0
     - 36.6
     - 29.3
   * - clk_qtr insertion, min to max
     - max 420
     - 380.4 to 445.3
     - 343.5 to 388.7
     - 260.4 to 299.4
     - 239.6 to 277.2
   * - clk_qtr skew
     - 80
     - 64.8
     - 45.3
     - 39.0
     - 37.6
   * - crossing clk_dpd to clk_half
     - 80
     - 33.0
     - 25.3
     - 21.8
     - 16.8
   * - crossing clk_dpd to clk_qtr
     - 80
     - 99.5
     - 67.0
     - 60.4
     - 36.5

The timing repair after the tree, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup endpoints failing before repair
     - 1,131
     - 25
   * - setup WNS after repair (ps)
     - -86.1
     - -0.19
   * - setup TNS after repair (ps)
     - -27,695
     - -0.19
   * - worst hold slack after repair (ps)
     - 9.85
     - 9.80
   * - hold buffers
     - 5,762
     - 5,661
   * - clock tree buffers
     - 378
     - 693
   * - instances
     - 108,790
     - 108,840

The stage's own lines::

    [INFO CTS-0098] Clock net "clk_dpd"
    [INFO CTS-0099]  Sinks 4617
    [INFO CTS-0100]  Leaf buffers 236
    [INFO CTS-0102]  Path depth 5 - 6
    [INFO FLW-0918] u_clock_reset.u_qtr_gate for clk_qtr beside clkbuf_0_clk_dpd on clk_dpd_root
    [INFO FLW-0919] clkbuf_leaf_43_u_ctrl.u_copy.gated_clk: +66.9 ps off the median, fed from clknet_0_u_ctrl.u_copy.gated_clk with 1 delay buffers
    [INFO FLW-0914] clk_dpd_root: own registers at 299.1 ps after the root buffer
    [INFO FLW-0914] clk_dpd_root: u_clock_reset.u_qtr_gate at 338.5 ps after the root buffer
    [INFO RSZ-0094] Found 25 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 5661 hold buffers.
    worst slack max -0.19
    worst slack min 9.80

What is open
============

clk_dpd still misses its insertion target at SS, by 7.1 ps at its latest
register (g_tap[1].u_tap/read_sample_q[5]), and the report fails on that
line alone. Everything else meets its target at both corners. The miss is
in the tree builder's own tree, not in a gated branch. Its four quadrants
arrive at 316, 337, 337 and 336 ps on average, and the root buffer at the
west edge reaches the tree's first buffer over 112 um of wire, with a
180 ps slew at 92 ps. The clk_qtr branch is 39 ps later than clk_dpd's own registers
even with its gate on the root net, which leaves 13 ps of the crossing
target at SS. Balancing the quadrants, or a tree root nearer the port, is
the next thing to try.

With BUFx12 in place of BUFx16f the same scripts gave clk_dpd 326.4 to
377.6 ps at SS, with all else passing and 4,641 hold buffers. BUFx16f
trades about 1,000 more hold buffers for 20 ps of insertion. The setup
WNS of -0.19 ps is one endpoint after the stage's repair, left for the
repair after global routing.

Not checked in this run: routing and extraction of these trees, the clock
report in scan mode, setup and hold after routing, and the clock-path slew,
which the functional SDC does not limit. The before column comes from
another placement of the same RTL, so part of the difference is the
placement's.
