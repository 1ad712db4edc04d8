==========================================================================
fanout-1: slew violations after the fanout limit, traced and removed
==========================================================================

With the fanout limit of 64 (run holdsplit-grt, full-4's placement), the
design repair after global routing found 30 slew violations against 6 in
release 1.0, and added 60 buffers. Run fanout-1 traced the 30 nets and tried
one fix.

Cause
=====

Of the 30 nets, 27 are nets that the tree stage's design repair had split
for the fanout limit. The resizer splits a net into sub-nets of at most 64
loads and gives each new buffer the smallest size whose slew meets the 20%
margin (256 ps at SS) at the placement estimate, so every full sub-net left
the tree stage at 206 to 253 ps. Pin capacitance sets that slew (24 to 67 fF
of pins against 7 to 20 fF of estimated wire, under BUFx2 to BUFx4). At
global route the wire was 1.2 to 2.1 times the estimate, on M2 and M3, and
the slew rose by 16 to 39 ps. The sub-nets are compact (17 to 59 um of
half-perimeter), so the split itself does not scatter their loads. The
other three nets are release 1.0's own (an INVx1 output and two register
outputs, each over 70 um).

.. list-table:: Four of the 27 split nets, SS (ps), holdsplit-grt's databases
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Pins / wire at placement (fF)
     - Slew at placement
     - Slew at global route
   * - net10642
     - BUFx4_L
     - 64
     - 67.4 / 10.9
     - 249.1
     - 282.1
   * - net10679
     - BUFx2_L
     - 64
     - 24.0 / 15.2
     - 254.2
     - 287.4
   * - net10706
     - BUFx2_L
     - 64
     - 24.0 / 13.0
     - 246.1
     - 280.0
   * - g_tap[2]/net10735
     - BUFx3_L
     - 64
     - 43.2 / 15.0
     - 250.8
     - 289.4

Fix and trial
=============

Each split buffer is sized up until its net stays within 216 ps at the
placement estimate, which leaves 40 ps for the largest rise seen. The trial
(holdsplit variant of commit 1d812d8 with this step added after the tree
stage's design repair, 4 threads, full-4's placed database) gave:

.. list-table:: Global route of holdsplit-grt against the trial
   :header-rows: 1

   * - Figure
     - holdsplit-grt
     - fanout-1
   * - Slew violations found by global routing's repair
     - 30
     - 3
   * - Design repair buffers, tree stage / global route
     - 116 / 60
     - 116 / 6
   * - Split buffers sized up at the tree stage
     - none
     - 32 (one step: BUFx2 to x3, x3 to x4, x4 to x5)
   * - Hold buffers at global route
     - 3,893
     - 3,894
   * - Setup WNS at SS (ps)
     - +0.4
     - +0.9
   * - Hold WNS at FF / SS (ps)
     - +10.0 / +27.9
     - +10.0 / +27.9
   * - Worst slew at SS / FF (ps, limit 320)
     - 255.0 / 215.3
     - 250.4 / 215.3
   * - Cells / design area (um\ :sup:`2`)
     - 102,124 / 21,243
     - 102,075 / 21,227

The tree came out as in holdsplit-grt (the 109 tree lines equal). Commit
3affc4f moved the step into the tree stage of the base flow, where it
sizes every buffer that the stage's design repair adds, found by name
against the cells before the repair, rather than by the resizer's naming of
its split buffers. Detailed routing, extraction and sign-off of the step
are not part of this run.
