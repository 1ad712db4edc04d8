=====================================================================
clip-1: the functional ECO with every cone copied, stopped in routing
=====================================================================

Run clip-1 was the first trial of release 1.2's functional ECO (STATUS bit
11, doc/plan.rst, "Output clipping flag") on release 1.1's final database. It
ran on 2026-12-25 and 26 in a build folder that held copies of run full-6's
results, so release 1.1's stages were not run again (their content stamps
matched), on the flow of commit 0b10b43: ``make clip-synth``, then ``make
clip``. The patched RTL synthesised in 4 min 20 s. The ECO was stopped by
hand in its second routing attempt, because the router's first pass had left
4,454 violations on 801 rerouted nets and each pass took 9 min. Nothing of
this run was signed off.

What it did
===========

The ECO script copied the next-state cone of each of the six registers of the
change from the patched synthesis, except the combiner's flag, which it took
from the output registers' overflow selects::

   clip: overflow_i = !_030080_ | _030084_, overflow_q = net7304 | !_030176_
   clip: 490 cells added (5 registers), 112 cells swept
   clip: u_datapath.u_combiner.output_clamped$_DFF_P_ on clknet_leaf_171_clk_dpd (clk_dpd, 13.2 um away), ahead of it in its chain
   clip: u_datapath.u_combiner.dac_clamped$_SDFF_PP0_ on clknet_leaf_185_clk_dpd (clk_dpd, 2.5 um away), ahead of it in its chain
   clip: u_capture.u_output_packer.word_clamped$_DFF_P_ on clknet_leaf_4_u_capture.packer_clock (u_capture.u_packer_gate, 27.5 um away), ahead of it in its chain
   clip: u_capture.u_output_packer.hold_clamped$_DFFE_PP_ on clknet_leaf_4_u_capture.packer_clock (u_capture.u_packer_gate, 26.5 um away), ahead of it in its chain
   clip: u_capture.u_control.output_clipped$_SDFFE_PP0P_ on clknet_2_0_0_u_capture.control_clock (u_capture.u_control_gate, 45.3 um away), ahead of it in its chain

Of the 490 new cells, 458 were the copied cone of ``reply_data[11]``, the
receiver's whole reply multiplexer, and 112 cells of its old cone were swept.
Setup repair found nothing to repair (worst +23.6 ps at SS, as before). Hold
repair at FF added 2 buffers on new paths (worst +2.8 ps before, +10.0 ps
after) and at SS none. The finish step legalized 492 new cells and listed
801 nets to reroute::

   eco: 0 cells swapped in place, 492 new or resized cells
   eco: 801 nets to reroute

Routing
=======

The first attempt stopped with the router's pin-access error on a pin of a
cell that the ECO had not touched, as in release 1.0's ECO rounds::

   [ERROR DRT-1231] Pin u_ctrl.u_loader.second_period$_SDFFE_PP0P_/SI does not have access point
   clip route: attempt 1 stopped on pins without access point: u_ctrl.u_loader.second_period$_SDFFE_PP0P_/SI

The second attempt, with that pin's net routed afresh, ended its first pass
with 4,454 violations (full-6's timing round, 14 nets: 57) after 8 min 55 s
and about 30 GB. It was stopped 1 min into the second pass.

Cause and fix
=============

The copied reply multiplexer is the cause: it put 458 cells beside the
receiver and one more load on about 130 existing nets, some of them macro
read buses, all of which had to be routed again through a dense region. The
change to ``reply_data[11]`` itself is one term: its old next state is 0
whenever a STATUS read executes, so the new one is the old one ORed with
(EXECUTE, a read, address 0x001C, ``output_clipped``). Run clip-2 builds that
term by hand from the receiver's registers, eight cells, and places each new
register beside the register whose clock leaf it takes, which the design
review of the change (finding D1) asked for.

Not checked
===========

The run reached neither a routed layout nor sign-off, so nothing of its
timing, frozen figures or function was measured beyond the flow's own
estimates above.
