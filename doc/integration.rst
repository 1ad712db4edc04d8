============================
Urmia-DPD integration notes
============================

The transceiver places four instances of ``urmia_dpd``, one for each transmit
chain. Each instance is a hard block of 204.498 x 204.660 um with its own
clock trees, its own M8 and M9 power grid and six open M7 bands through which
the other chains' DAC buses cross it. Its pins sit near the middle of each
edge. The figures below come from run full-6, which built release 1.1, and
its views (``make views``, checked by ``make check-views``). What the ports do
is given in the Urmia-DPD interface specification, and this note only adds
what the top level needs to place, connect, time and power the block.


Pins and budgets
================

Signal pins are 24 nm wide on M4 (west and east) or M5 (north and south), at
the die edge. Each group is contiguous, in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 34

   * - Edge
     - Layer
     - Ports, in order
     - Span (um)
   * - west
     - M4
     - ``clk_dpd``, ``rst_n``, ``tx_valid``, ``tx_ready``, ``tx_i``,
       ``tx_q``
     - y = 71.6 to 75.0
   * - east
     - M4
     - ``dac_i``, ``dac_q``, ``dac_valid``, ``env_data`` with ``env_clk``
       among its bits, ``env_valid``
     - y = 68.4 to 72.8
   * - north
     - M5
     - ``hclk``, ``hresetn``, AHB-Lite inputs, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata``
     - x = 96.6 to 106.0
   * - south
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``fb_valid``, ``fb_i``, ``fb_q``
     - x = 93.3 to 106.7

The specification counts every budget from the clock's arrival at the block's
registers. Seen from the top, the clock arrives at the block's pin and then
travels through the block's own tree, so the hand-off SDC counts each budget
from the pin instead. An input delay there is the budget
plus the tree's arrival at a register near the mean, and an output delay is
the budget less that arrival. For example, at SS the clk_dpd tree reaches
that register 258.6 ps after the pin (late) and 215.5 ps after it (early), so
the TX budget of 400 ps becomes ``set_input_delay -max 658.6``: the TX source
may settle its data up to 658.6 ps after clk_dpd rises at the block's pin,
and it must hold it until 215.5 ps after that edge. The hclk tree arrives
176.8 ps (late) and 146.6 ps (early) after the pin at SS, and at FF the
arrivals are 170.5 and 142.5 ps for clk_dpd and 106.4 and 89.5 ps for hclk.
Each hand-off SDC lists the register that it used at its end.

.. list-table:: Functional budgets at the pins (ps, -max / -min, run full-6)
   :header-rows: 1
   :widths: 22 14 14 12 19 19

   * - Ports
     - Clock
     - Direction
     - Budget
     - SS
     - FF
   * - ``tx_i``, ``tx_q``, ``tx_valid``
     - clk_dpd
     - in
     - 400
     - 658.6 / 215.5
     - 570.5 / 142.5
   * - ``tx_ready``
     - clk_dpd
     - out
     - 400
     - 141.4 / -215.5
     - 229.5 / -142.5
   * - ``fb_i``, ``fb_q``, ``fb_valid``
     - clk_dpd
     - in
     - 500
     - 758.6 / 215.5
     - 670.5 / 142.5
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - clk_dpd
     - out
     - 450
     - 191.4 / -215.5
     - 279.5 / -142.5
   * - ``env_data``, ``env_valid``
     - env_clk
     - out
     - 900
     - 900 / 0
     - 900 / 0
   * - AHB-Lite inputs
     - hclk
     - in
     - 2,500
     - 2,676.8 / 146.6
     - 2,606.4 / 89.5
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - hclk
     - out
     - 2,500
     - 2,323.2 / -146.6
     - 2,393.6 / -89.5
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - clk_dpd
     - in
     - 200
     - 458.6 / 215.5
     - 370.5 / 142.5
   * - ``scan_out``
     - clk_dpd
     - out
     - 200
     - -58.6 / -215.5
     - 29.5 / -142.5

The envelope outputs need no conversion, because their budget counts from
``env_clk`` at its own pin. Every input is driven by a BUFx4_ASAP7_75t_R and
every output drives 10 fF in these numbers. ``rst_n`` is asynchronous, and
``hresetn`` is asserted asynchronously and released synchronously to hclk. In
scan mode every port has 2.0 ns each way at 10 ns, which becomes 2,258.6 ps in
and 1,741.4 ps out on clk_dpd at SS (2,170.5 and 1,829.5 ps at FF), and
2,176.8 and 1,823.2 ps on hclk (2,106.4 and 1,893.6 ps at FF), with the same
arrivals as in functional mode.

Sign-off's slacks on these ports give the windows in which the main outputs
change, counted from the rising edge of their clock at the block's pins. The
latest change is the period less the setup uncertainty, the -max delay and the
worst setup slack. The earliest is the worst hold slack plus the hold
uncertainty, less the -min delay. For the DAC outputs at SS the latest change
is 1,000 - 30 - 191.4 - 174.3 = 604.3 ps.

.. list-table:: Output windows (ps after the clock edge at the pin, run full-6)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Outputs
     - Clock
     - SS
     - FF
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - clk_dpd
     - 390.0 to 604.3
     - 243.0 to 360.0
   * - ``env_data``, ``env_valid``
     - env_clk
     - 103.2 to 172.6
     - 48.1 to 91.9

The envelope outputs now change 237 to 270 ps earlier at SS than in release
1.0, whose window was 340.2 to 442.2 ps at SS and 161.5 to 212.0 ps at FF
(run full-4). The clock at the ``env_clk`` pin moved by about 6 ps, so the
change is in the data paths. In run full-5, the rebuild of run full-4, each
envelope output passed through 9 to 11 hold buffers, 131 in all, and the
slowest took 462.9 ps at SS from its register's clock pin to the port. In run
full-6 none has a hold buffer, and the slowest takes 184.4 ps. Release 1.1
repairs hold with one corner loaded at a time (Urmia-DPD specification,
section Hold repair), and in run full-6 that repair added no buffer to these
paths, even with the 20 ps hold guard that release 1.1 puts on the output
ports. The specification's budget still holds, with 40.1 ps of hold slack at
FF. A receiver that was checked against the later window of release 1.0 must
be checked again. At FF its hold time, plus any skew that the top-level
wiring adds between ``env_clk`` and ``env_data``, must stay under 48.1 ps.

Every port meets its budgets in run full-6. The tightest inputs are all at
hold at FF. ``scan_in[3]`` has 19.1 ps of slack, the AHB-Lite inputs
25.9 ps (``ahb_haddr[1]``), the feedback port 34.9 ps (``fb_i[12]``) and the
TX port 36.3 ps (``tx_i[5]``). Scan mode gives the same figures on these
ports.


Clocks
======

``clk_dpd`` enters on the west edge at 1.0 GHz. The block's tree reaches its
clk_dpd registers 240.4 to 283.3 ps after the pin at SS and 155.6 to 188.4 ps
after it at FF (late arrivals, clock report of run full-6), and the divided
clocks reach theirs within 265.3 ps (clk_half) and 317.7 ps (clk_qtr) at SS.
The top level only needs to deliver the clock to the pin. The budgets above
already hold the tree's delay, so nothing inside the block has to be balanced
against the top-level tree.

``env_clk`` is clk_half forwarded on the east edge among the ``env_data``
pins. It rises with every second clk_dpd edge and is high for 0.5 ns, a 25%
duty cycle, and the envelope outputs are timed against it at the pins. The
modulator's DAC should therefore capture ``env_data`` with ``env_clk``. At the
top level ``env_clk`` is a generated clock at the instance's pin::

   create_generated_clock -name env_clk_0 -source [get_pins u_dpd_0/clk_dpd] \
     -edges {1 2 5} [get_pins u_dpd_0/env_clk]

Its latency then comes from the block, through the netlist or through the
model's clock-to-output arc, which gives 294.1 ps at SS and 187.3 ps at FF
into 23 fF in run full-6's models.

``hclk`` enters on the north edge at 200 MHz or slower (a period of 5.0 ns or
longer) and is asynchronous to clk_dpd.
No port path runs between the two clocks. Inside the block only request and
acknowledge levels cross, each into a two-flop synchronizer, and the held
fields beside them are bounded to one period of the receiving clock by the
block's SDC.

In scan mode both clocks run at 100 MHz and the divided clocks equal clk_dpd.


Resets
======

``rst_n`` (west) resets the clk_dpd family and ``hresetn`` (north) the hclk
side. Both are active low and may be asserted at any time and in either
order. ``rst_n`` is synchronized inside the block, so the top level only has
to deliver a clean level. ``hresetn`` must be released synchronously to hclk,
as AHB-Lite requires. The clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 clk_dpd cycles and at least 3 hclk cycles
   * - ``hresetn``
     - 4 hclk cycles

At power-up both resets must be held for at least their minimum lengths with
both clocks running. After ``rst_n`` rises the clk_dpd family leaves reset at
the 16th clk_dpd edge, or the 17th if its synchronizer resolves late. The hclk
side then replays the configuration, and ``tx_ready`` rises when the block is
ready again. The TX source must wait for ``tx_ready``, and it can never assume
a fixed delay after the reset. Because each instance's synchronizer may take
one edge more than another's, four instances released by the same ``rst_n``
can differ by one clk_dpd cycle in their slot and phase counts. A reset of
the hclk side alone leaves the samples, the DAC and envelope outputs and the
captures running. The Urmia-DPD interface specification (section Resets) gives
every outcome.


Scan test
=========

Scan mode holds ``test_mode`` at 1, which opens both clock gates, bypasses
the reset synchronizers and makes ``rst_n`` and ``hresetn`` act directly.
``scan_en`` selects shift. The eight chains run from ``scan_in[n]`` to
``scan_out[n]``, and ``scan_out`` is 0 while ``scan_en`` is low. In scan mode
the divided clocks equal clk_dpd, so chains 0 to 6 shift on clk_dpd through
its branches and chain 7 on hclk, with a lockup latch where a chain passes
between branches. The shift simulation of the final netlist drives ``hclk``
and ``clk_dpd`` from one 10 ns clock, and a tester must pulse ``hclk`` as
well, because chain 7 shifts on it.

.. list-table:: Chains of run full-6 (urmia_dpd_scan_chains.txt)
   :header-rows: 1
   :widths: 14 16 70

   * - Chain
     - Flip-flops
     - Clock branches
   * - 0 to 2
     - 1,201 each
     - clk_dpd, and in chain 1 also the gated branches of taps 0 and 1 and
       of the packers, and clk_half
   * - 3
     - 1,201
     - clk_dpd
   * - 4
     - 1,201
     - tap 2 gated branches, capture control, clk_half, correlator, table loader
   * - 5
     - 1,201
     - correlator, configuration copy
   * - 6
     - 1,201
     - clk_dpd, clk_qtr, configuration copy
   * - 7
     - 1,066
     - hclk and the register record

The chain order file lists every element with its position and clock, in
the form that the shift simulation reads.


Routing over the block
======================

M7 runs north to south. The block leaves at least a third of its M7 tracks
free for the other chains' DAC buses in six bands, each 11.392 um wide (178
tracks at the 64 nm pitch) and running over the full height of the die. The
abstract LEF obstructs M7 everywhere else, and M1 to M6, M8 and M9 over the
whole die.

.. list-table:: Reserved M7 bands (x, um)
   :header-rows: 1

   * - Band
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - From
     - 11.312
     - 45.424
     - 79.472
     - 113.584
     - 147.632
     - 181.744
   * - To
     - 22.704
     - 56.816
     - 90.864
     - 124.976
     - 159.024
     - 193.136

That is 1,068 of the 3,195 M7 tracks, 33.4% of them. The positions follow from
the reservation rule on the M7 track grid of the frozen die (offset 16 nm,
pitch 64 nm), and they are the bands of run full-8's placed database. The block has no shape of its own on M7 inside the bands, which
``make check-views`` confirms on the GDS. A bus that crosses an instance must
stay inside the bands.


Power
=====

The supply pins are the block's M9 straps, 1.0 um wide and 10.8 um apart per
net, from y = 2.15 to 202.5 um for VDD and 2.15 to 202.6 um for VSS. VDD lies
at x = 9.06 + 10.8 *k* um (18 straps) and VSS at x = 3.66 + 10.8 *k* um (19
straps). Under them the block has M8 straps of 0.544 um every 2.7 um,
alternating VDD and VSS, joined to M6 by M7 pads between the reserved bands.
The top level must connect every M9 strap of both nets.

Sign-off of run full-6 puts the block at 87.73 mW and its worst static drop at
19.3 mV on VDD (2.75%) and 18.6 mV on VSS (2.66%) of 0.70 V, counted from the
M9 straps, with the macro powers that the specification gives for the IR
analysis. The specification's limit of 3% per rail covers the whole path from
the supply, and the drops of the levels add. The transceiver's grid may
therefore lose at most 0.25% (1.75 mV) on VDD and 0.34% (2.4 mV) on VSS between
its supply and the block's M9 straps, carrying about 125 mA for each
instance. This share is small. If the transceiver grid cannot hold it, the
block's own drop has to come down, which is open.


Views
=====

``make views`` writes the views from the database, netlist, parasitics and
GDS that sign-off reads, into ``build/flow/views``. None of them is kept in
the repository, and ``manifest.txt`` gives their checksums.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - File
     - Contents
     - Use
   * - ``urmia_dpd.gds``
     - the layout, with empty cells for the three macros
     - stream-out, after the SRAM layouts are merged in
   * - ``urmia_dpd.lef``
     - outline, pins, obstructions, M7 bands, supply straps
     - floorplan, placement and routing of the transceiver
   * - ``urmia_dpd.v``
     - the netlist that sign-off read, without supply pins
     - flat timing, gate-level simulation, LVS with the LEF's supplies
   * - ``urmia_dpd_SS.spef``, ``urmia_dpd_FF.spef``
     - parasitics, one extraction under two names
     - flat timing with the netlist
   * - ``urmia_dpd_SS.lib``, ``urmia_dpd_FF.lib``, with ``urmia_dpd_SS_min.lib``
       and ``urmia_dpd_FF_min.lib``
     - functional timing models, late and early
     - timing of the transceiver with the block as one cell
   * - ``urmia_dpd_func_SS.sdc`` and the other three
     - the block's constraints for each mode and corner
     - timing the block with the netlist and SPEF, and the budgets above
   * - ``urmia_dpd_scan_chains.txt``
     - chain order
     - test pattern generation

The kit's extraction rules have a single corner, so sign-off times SS and FF
on the same parasitics. We hand off that one extraction under both corner
names, and ``make check-views`` finds it equal to sign-off's own extraction.

The hand-off SDC is written from the project's SDC of the mode. It keeps every
clock, exception and reason, reads no file and no environment variable, and
gives each budget as a number at its corner. Timed with the netlist and SPEF it
gives sign-off's port slacks within 0.1 ps. For a flat timing run of the
transceiver its clocks and exceptions apply under the instance's path, and its
port delays are replaced by the real paths.


Timing models
=============

Each corner has two Liberty models of the cell ``urmia_dpd``: the late one,
``urmia_dpd_SS.lib`` or ``urmia_dpd_FF.lib``, and the early one,
``urmia_dpd_SS_min.lib`` or ``urmia_dpd_FF_min.lib``. Read the late one as the
corner's library and the early one as its min library
(``read_liberty -max urmia_dpd_SS.lib`` and ``read_liberty -min
urmia_dpd_SS_min.lib`` in OpenSTA), so that setup takes the late arcs and hold
the early ones. Both carry the same setup and hold constraints for the inputs
and the same clock tree delays of clk_dpd and hclk; the late model's
clock-to-output tables hold each output's latest arrival, the early model's
its earliest. A timer that reads the late model alone times each output's hold
on its slowest path with the late derate: at the 10 fF load the late arcs are
42 to 83 ps slower than the early ones at SS, and 23 to 49 ps at FF, which
would all show as hold slack that the block does not have.

The timer's model writer gives the arcs and the shape of each table over load.
It sets the SDC's derates aside, and it writes one clock-to-output arc per
output from the latest arrival, so its own figures carried no on-chip
variation and timed hold on the slowest path: in run full-6 they gave up to
24.9 ps more slack than sign-off. ``make views`` therefore replaces every
figure of the writer with the block's own timing at that corner, with the
SDC's derates (5% on cells and wires, 10% on the macros), its port drivers and
its 10 fF output load in force:

* An input's setup constraint is its latest data delay from the pin less the
  capture clock's earliest delay from the clock pin, plus the register's check;
  hold is the clock's latest delay less the earliest data delay, plus the check.
  A register on clk_half or clk_qtr adds the amount by which that clock's
  uncertainty exceeds clk_dpd's. The resets, which the SDC bounds with
  ``set_max_delay -ignore_clock_latency``, get the constraint that gives their
  sign-off slack at the next clock edge.
* A clock-to-output table goes through the output's arrival with the SDC's load
  and through its arrival with none, so it holds the wire between the output's
  driver and its pin, which the writer leaves out (up to 1.9 ps/fF more than
  the writer's slope, on the DAC outputs).
* Each figure counts from the pins: the delay of the SDC's port driver is taken
  off, and the clock reaches the block with that driver's transition, which
  the top level's own driver replaces.

The models therefore carry the block's derates. Give the instance a derate of
1 (``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0`` on the
instance) under the top level's own derates, or the block is derated twice.
Two more things need care at the top level.

* The model writer drops every output on a clock generated inside the block,
  so the models were written with clk_dpd running through the clock gates,
  and the envelope outputs are timed from clk_dpd. Their registers launch
  only at the edges where ``env_clk`` rises, which the top level states with
  ``set_multicycle_path 2 -setup -start`` and
  ``set_multicycle_path 1 -hold -start`` from clk_dpd to those outputs. The
  ``env_clk`` pin has a rising arc from clk_dpd's rising edge and a falling arc
  from its falling edge, and no others.
* The models are for functional mode only. Scan mode is timed with the
  netlist, the SPEF and the scan SDC.

``make check-views`` times both models of each corner in a wrapper under the
SDC's port constraints, with the instance's derate of 1, and compares with
sign-off the 14 named ports and the tightest input and output of each
interface (TX, feedback, DAC, envelope, AHB-Lite, scan), setup and hold, at
SS and at FF, as sign-off's reports find them: 30 ports on full-6's layout.
The figures below are those of run views-2 (runs/views-2.rst), on run full-6's
layout, against full-6's sign-off.

.. list-table:: Model slack less sign-off's (ps, run views-2 on full-6's layout)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - SS
     - FF
   * - TX, feedback, AHB-Lite and scan inputs, setup
     - +1.2 to +1.3
     - +0.5 to +0.6
   * - the same inputs, hold
     - +0.2 to +0.4
     - -0.0 to +0.3
   * - DAC, ``tx_ready`` and AHB-Lite outputs, setup
     - -0.0
     - -0.0 to +0.0
   * - the same outputs, hold
     - +1.1 to +1.2
     - +0.5 to +0.6
   * - envelope outputs, setup and hold
     - -31.5
     - -20.6
   * - resets (not checked)
     - -2.2 to +0.9
     - -1.1 to +0.5

The ranges hold for every port that sign-off times in functional mode, not
only for the 30 that the check compares. What is left on the other ports comes
from the drivers: the top level drives each pin's capacitance as one load,
where the block's extraction has the wire behind it, which makes the clock
pin's driver 1.2 ps slower on its early edge at SS (0.6 ps at FF) and moves an
early capture or launch by that much. The check allows -2 to +2 ps.

The envelope outputs are timed against ``env_clk``, which the block forwards
from the same clock tree that launches them. Sign-off credits the on-chip
variation of the part of the tree that the two share (clock reconvergence
pessimism removal); a Liberty model has no arc from a clock output to a data
output, so it cannot, and these outputs' model slack is short of sign-off's by
that credit. The credit follows the layout's tree. In run views-3, on run
full-7's layout, it is 43.4 ps at SS and 29.0 ps at FF on ``env_data[0]`` to
``env_data[3]``, ``env_data[10]`` and ``env_data[11]``, whose registers hang
on the same last clock buffer as the ``env_clk`` output, and 32.2 and 20.7 ps
on the other envelope outputs. On run full-9's layout it is 26.6 ps at SS
and 17.8 ps at FF on each envelope output that the check compares, on run
full-11's 26.8 to 31.8 ps at SS and 18.0 to 20.8 ps at FF, and on run
full-12's, whose layout run full-13 rebuilt from an empty folder with the
same netlist and parasitics, 30.8 to 39.1 ps at SS and 20.6 to 26.2 ps at FF
in both. This
costs margin only, but the margin can be small at FF: on full-7's layout
sign-off gives the tightest of them, ``env_data[1]``, 62.2 ps of hold slack
at SS and 28.7 ps at FF, and the models 19.9 and 0.3 ps; on full-9's the
least is ``env_data[8]``'s hold at FF, 37.1 ps in sign-off and 19.8 ps in the
early model, on full-11's ``env_data[8]``'s again, 35.2 ps and 17.7 ps, and
on full-12's ``env_data[1]``'s and ``env_data[10]``'s, 27.8 and 27.7 ps in
sign-off and 2.0 ps in the early model (among the ports that the check
compares). Where that margin matters, time the envelope interface with the
netlist and SPEF.
``make check-views`` measures each such port's credit on the netlist and SPEF
(its slack with the removal less its slack without it) and holds the models to
sign-off's slack less that credit, within the -2 to +2 ps of every other port.


Checks of the views
===================

``make check-views`` runs in ``make signoff`` after the sign-off command and
reads its reports. On run full-6 every part passed. ``make check-views-broken``
damages a copy of the views with one fault for each part, and the check
reported every fault.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Part
     - Judges
     - Fault in the broken copy
   * - outline
     - LEF size and GDS extent against the frozen die and the die-area goal
     - LEF grown by 1 um
   * - pins
     - netlist ports, LEF pins and GDS labels as one set, on their planned
       edges, each label on its pin
     - a pin moved, a port removed, a label moved
   * - supply
     - VDD and VSS pins on M9 with their GDS labels
     - VSS removed
   * - m7_reservation
     - six open bands with at least a third of the width, no GDS M7 shape in
       them
     - a band half closed, an M7 shape in a band
   * - netlist
     - the netlist against the one that sign-off exported
     - a port removed
   * - scan_chains
     - a chain for each scan input, every element in the netlist
     - an element renamed
   * - parasitics
     - every net with two or more connections in the SPEF, and the SPEF
       against sign-off's extraction
     - a net removed
   * - sdc
     - no file or variable of this machine, and sign-off's port slacks within
       0.1 ps on the netlist and SPEF
     - this machine's budget procedures sourced, a DAC budget 100 ps off
   * - liberty
     - the late and early models of 30 ports within -2 to +2 ps of sign-off's
       slack, on the ports timed against ``env_clk`` after their clock
       reconvergence credit
     - a setup constraint 100 ps larger in the late model, an output's
       clock-to-output delays 100 ps longer in the early one, and an
       envelope output's 10 ps shorter there

The 33 nets of one connection (unread inputs, unused macro outputs and
unloaded drivers) have no wire and no entry in the SPEF, which the check
allows.

In scan mode the check leaves out the paths that cross between a divided
clock and another. With the kit's view of the clock gate, the timer passes no
clock edge through a gate whose test enable is held, so it starts clk_half and
clk_qtr at their gates, while sign-off's timer traces them through the held
gates. On those paths the two differ by up to 216.9 ps in run full-6 (the
hold slack of ``rst_n`` at SS). The check counts them instead of judging them.
At SS in run full-6 they end at 2,104 endpoints reached from ``rst_n``, 5,888
from ``scan_en`` and 931 from ``hresetn``, and at FF at 2,103, 5,887 and 931.
At both corners they also end at the chain ends of ``scan_in[1]``,
``scan_in[4]``, ``scan_in[5]`` and ``scan_out[4]`` to ``scan_out[6]``.
A top-level scan timing run with the kit's libraries will see the same.


Estimates
=========

The SRAM macros have a typical view only, which both corners read with a
derate of 10%. Every slack on a path that starts or ends at a macro is
therefore an estimate, and so are the block's power and IR drop, which take
the specification's assumed power for each macro. None of the 30 ports of the
model check passes through a macro, and the budgets at the pins do not depend
on one. The kit has no layout for the macros either, so the hand-off GDS holds
them as empty cells and no layout check of the block covers their insides.


Open items
==========

* The envelope outputs' model slack is short of sign-off's by the clock
  reconvergence credit of the tree that they share with ``env_clk``: up to
  43.4 ps at SS and 29.0 ps at FF on full-7's layout (run views-3), which
  left the model 0.3 ps of hold slack on ``env_data[1]`` at FF, 26.6 and
  17.8 ps on full-9's, up to 31.8 and 20.8 ps on full-11's, and up to 39.1
  and 26.2 ps on full-12's, which leaves the model 2.0 ps of hold on
  ``env_data[1]`` and ``env_data[10]`` at FF (section Timing models).
* The transceiver grid's share of the IR budget is 0.25% on VDD.
* In scan mode the paths across a held clock gate are not compared with
  sign-off (section Checks of the views).
* The models take their figures at the SDC's port drivers and 10 fF load.
  Away from 10 fF an output's table follows a straight line through the
  arrivals at 0 and 10 fF, which nothing compares with the block's timing.
