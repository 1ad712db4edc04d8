======================================================================
clip-2: the functional ECO built by hand where cones are large, signed off
======================================================================

Run clip-2 was the second trial of release 1.2's functional ECO (STATUS bit
11) on release 1.1's final database, in the same build folder as run clip-1
(copies of run full-6's results, whose stages were not run again). The ECO
script was that of commit d06689f: the combiner's flag and the new term of
``reply_data[11]`` built by hand from nets of the layout, the other three
new registers' cones copied from the patched synthesis, and each new register
placed beside the scan flop whose clock leaf it takes. ``make clip`` ran from
00:40 to 01:19 UTC on 2026-12-26, 38 min 41 s on 8 threads, from release
1.1's database to GDS. The sign-off command then ran on the result (``make
signoff-clip``, 01:41 to 02:08), with the patched benches of commit d83a537.
Its verdict was SIGNOFF FAIL on five checks, each traced below.

The ECO
=======

::

   clip: overflow_i = !_030080_ | _030084_, overflow_q = net7304 | !_030176_
   clip: 40 cells added (5 registers)
   clip: u_datapath.u_combiner.output_clamped$_DFF_P_ on clknet_leaf_171_clk_dpd (clk_dpd), placed at u_datapath.u_combiner.output_valid$_SDFF_PP0_ 12.2 um from the mean of its pins, ahead of it in its chain; scan enable net10554 with 19 loads
   clip: u_datapath.u_combiner.dac_clamped$_SDFF_PP0_ on clknet_leaf_182_clk_dpd (clk_dpd), placed at g_tap\[2\].u_tap/part_low_i\[5\]$_DFF_P_ 2.0 um from the mean of its pins, ahead of it in its chain; scan enable net10578 with 30 loads
   clip: u_capture.u_output_packer.word_clamped$_DFF_P_ on clknet_leaf_4_u_capture.packer_clock (u_capture.u_packer_gate), placed at u_capture.feedback_line\[0\]\[9\]$_DFF_P_ 29.2 um from the mean of its pins, ahead of it in its chain; scan enable net10511 with 42 loads
   clip: u_capture.u_output_packer.hold_clamped$_DFFE_PP_ on clknet_leaf_4_u_capture.packer_clock (u_capture.u_packer_gate), placed at u_capture.feedback_line\[0\]\[1\]$_DFF_P_ 17.0 um from the mean of its pins, ahead of it in its chain; scan enable net10511 with 43 loads
   clip: u_capture.u_control.output_clipped$_SDFFE_PP0P_ on clknet_2_2_0_u_capture.control_clock (u_capture.u_control_gate), placed at u_capture.u_control.output_address\[7\]$_SDFFE_PP0P_ 64.6 um from the mean of its pins, ahead of it in its chain; scan enable net10522 with 23 loads

Every leaf traced back to the clock source of its register in the patched
synthesis, and no scan enable net passed 43 loads. Hold repair at FF found 3
endpoints (worst +4.3 ps, ``output_clipped/D``) and added 3 buffers; SS found
none. The finish step legalized 43 new cells and listed 88 nets. The router
needed one attempt: 579, 88, 88, 8, 2 and 0 violations in its passes, 19 min
10 s, 31 GB at its peak, and check_antennas found no violation.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - full-6 (release 1.1)
     - clip-2
   * - placed cells
     - 101,286
     - 101,329
   * - cells added, removed, resized, moved (frozen)
     -
     - 43, 0, 0, 0
   * - nets rerouted (frozen)
     -
     - 135
   * - setup, func SS
     - +23.6 ps
     - +3.4 ps
   * - hold, FF and SS
     - +10.0 / +31.7 ps
     - +10.0 / +31.7 ps
   * - clock skew (worst)
     - 53.9 ps
     - 53.4 ps
   * - power at TT, IR drop
     - 87.73 mW, 2.75%
     - 87.74 mW, 2.75%
   * - excepted endpoints
     - 5,126
     - 5,130
   * - coverage, mutants (main, control)
     - 99.3 / 97.7%, 26 of 30, 19 of 20
     - 99.3 / 97.7%, 27 of 30, 19 of 20

Passed: lock, design, bench (the three new runs among them), coverage,
mutants, gatesim (the patched benches on the ECO's routed netlist), size,
equiv (the ECO's netlist against the patched synthesis, both hand-built
changes included), structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained and
exceptions. Failed:

``goals``, setup. The worst path at SS runs from the combiner's sum into the
new ``output_clamped`` through the OR3 of the flag::

     16   11.5448    0.0216    0.0249    1.1333 v place7305/Y (BUFx6f_ASAP7_75t_SL)
      1    3.8313    0.0544    0.0694    1.2027 v clip_cell_2/Y (OR3x1_ASAP7_75t_R)
                     0.0545    0.0015    1.2042 v u_datapath.u_combiner.output_clamped$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         0.0034   slack (MET)

The OR3 stayed at the mean of its pins while its register moved 12 um to its
clock leaf, so it drove the wire at 54 ps of slew. Setup repair had kept only
10 ps on estimated wires and saw nothing to repair. Run clip-3 places the new
gates after the registers have moved, and repairs setup to 20 ps.

``electrical``, port buffers: ``rst_n`` met logic with no buffer between. The
copied cone of ``dac_clamped`` reads the reset behind its scan-mode bypass,
and the copy took the port's net itself. Run clip-3 takes a port behind the
buffer that the flow put on it.

``frozen``: every item passed but the wires of M1 to M6 and their vias, where
47 nets beside the 88 that the ECO rerouted had changed, clock trunks among
them (``clk_qtr``, ``clknet_0_clk_dpd``, ``clknet_0_hclk``,
``u_ctrl.u_copy.gated_clk``). The router rewires neighbours and trunks while
it routes changed nets, as it did in release 1.1's own ECO rounds, and
nothing in the ECO tells it not to.

``rtl``: 2,411 of 9,467 registers' next states and 22 outputs were reported
as differing from the patched RTL, most of them in the taps' multipliers and
the correlator, which the change does not reach, while ``equiv`` proved the
same netlist equal to the patched synthesis. The check ran for 26 min on a
machine loaded with a CI run and the ECO's own checks, against 15 min for
release 1.1's. Its cause is not yet known; a run of the check alone on this
netlist was started to tell a real difference from a load effect.

``record``: runs/signoff.csv has no row for the ECO's configuration yet.

The ECO's own checks ran as far as these before the run was stopped to start
clip-3: scan shift through all 8 chains on the ECO's netlist (pass, 2,406 bits
a chain) and its broken chain (fails alone, as it must), the floorplan and
scan targets, the skew report (worst crossing skew 61.0 ps, clk_dpd to
clk_qtr) and its tight run, the crossing report (pass) and its broken SDC,
and the frozen table's comparison, which failed because its generator had
been changed after the table was written.
