====================================================================
clip-3: ports read behind their buffers, new gates placed after the
registers, setup repaired to 20 ps
====================================================================

Run clip-3 repeated run clip-2 with three fixes, in the same build folder
(copies of run full-6's results): a port that a copied cone reads is taken
behind the buffer that the flow put on it, the new gates are placed again
once the registers have moved beside their clock leaves, and the ECO's setup
repair keeps 20 ps in place of 10. ``make clip`` ran from 02:12 to 02:49 UTC
on 2026-12-26 (36 min 57 s, 8 threads), and ``make signoff-clip`` from 02:49.
The sign-off command ended with SIGNOFF FAIL on four checks, and the ECO's own
checks were stopped after the crossing report and the ECO timing table to
start run clip-4.

What changed against clip-2
===========================

The copied cone of ``dac_clamped`` now reads ``rst_n`` and ``test_mode``
behind their buffers, so the nets that the ECO rerouted are ``net120`` and
``net10763`` in place of the two ports' own nets, and sign-off's
``electrical`` check passes (it failed in clip-2 on ``rst_n``). Hold repair
at FF again added 3 buffers (worst +4.3 ps before), and the router needed one
attempt: 557, 80, 75, 3, 2 and 0 violations, 18 min 1 s.

Sign-off
========

Passed: lock, design, bench, coverage (99.3 / 97.7%), mutants (27 of 30, 19
of 20), gatesim (24 of 24 runs of the patched benches on the ECO's netlist),
size, equiv, structure, crossings, placement, macros, grid, routing, power
(87.74 mW), ir (2.75%), drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions. Frozen figures: 43 cells added,
0 removed, 0 resized, 0 moved, 129 nets rerouted.

``goals``, setup: +2.7 ps at SS, on the same path as in clip-2. The second
placement put the flag's OR3 at the mean of every pin on its nets, and two of
them are the overflow selects with 16 loads each across the output
registers, so the OR3 stayed 12 um from its register::

     16   11.3588    0.0214    0.0249    1.1333 v place7305/Y (BUFx6f_ASAP7_75t_SL)
      1    3.8391    0.0545    0.0694    1.2028 v clip_cell_2/Y (OR3x1_ASAP7_75t_R)
                     0.0546    0.0015    1.2042 v u_datapath.u_combiner.output_clamped$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                         0.0027   slack (MET)

The ECO's setup repair saw the path at more than 20 ps on estimated wires
before legalization and left it. Run clip-4 places each new gate at the mean
of its inputs' drivers and its output's loads, and makes the OR3 an x4 so
that it drives the wire.

``frozen``: as in clip-2, the wires of M1 to M6 changed on nets beside the
ECO's own (clock trunks among them), and two names of the committed table,
``rst_n`` and ``test_mode``, matched no change, because the table was
written from clip-2's lists.

``rtl``: as in clip-2, 2,411 registers and 22 outputs reported as differing.
The same check of the patched synthesis against the patched RTL, in a
configuration of its own, passed in 308 s (6 of 6 items), and ``equiv``
proves the ECO's netlist equal to that synthesis. The check's notes name 72
registers of the RTL and 76 of the netlist without a partner, among them the
receiver's one-hot state register, whose ``state[3]`` the new term of
``reply_data[11]`` reads.

``record``: no row yet.

Own checks on this layout, as far as they ran: scan shift through all 8
chains (pass) and its broken chain (fails alone), floorplan and scan targets
(pass), skew report (pass) and its tight run (fails, as it must), crossing
report (pass) and its broken SDC (fails, as it must), the frozen table's
comparison (failed: the committed table holds clip-2's lists), ECO timing
before and after (after: setup +2.7 ps at SS, hold +10.0 ps at FF).
