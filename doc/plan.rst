=======================
Urmia-DPD specification
=======================

Urmia-DPD is the supply-aware envelope-tracking digital predistorter for one
transmit chain. It accepts one complex sample per clk_dpd cycle (16-bit I and
Q, 983.04 MS/s sustained), multiplies each of the last three accepted samples
by a complex gain looked up by that sample's envelope and by the estimated
supply, and sends the sum to the TX DAC. The supply estimate is derived from
the same envelope by a 2:1 decimator, a detrough table and a model of the
tracking modulator. The shaped envelope also leaves the block, through a
programmable delay, for the modulator's DAC. Captures of the output, the
feedback and the supply estimate serve the transceiver DSP, which solves the
tables, and an on-block correlator, which keeps the envelope delay aligned
with the RF path.

The block is one flat level, ``urmia_dpd``, in ASAP7 at 1.0 GHz, with 15
SRAM macros and about 100,000 standard cells, twice the 50,000 first
estimated (section Outline and utilization). The RTL keeps its module hierarchy
so that the flow can place by module, but no part of the block is hardened
separately. The flat timing of the block is therefore the sign-off timing run
itself, and no separate flat-timing script exists.

What is seen at the ports and registers, including the exact arithmetic, is
given in the Urmia-DPD interface specification. This document explains how
the block produces it and derives the sizes and margins behind it.


Data path
=========

Pipeline
--------

Every data path stage runs on clk_dpd. We count from cycle *c*, the cycle in
which a sample is accepted on the TX port, and list each register by the edge
that loads it (edge *c* + 1 ends cycle *c*). The
supply stages belong to a slot, the two clk_dpd cycles that begin at a
clk_half rising edge, so they are counted from *c*\ :sub:`k`, the first cycle
of slot *k*.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Edge
     - Clock
     - Register
   * - c + 1
     - clk_dpd
     - input register
   * - c + 2, c + 3
     - clk_dpd
     - squares of I and Q
   * - c + 4
     - clk_dpd
     - squared envelope P and envelope bin
   * - c\ :sub:`k` + 5
     - clk_dpd
     - P of the slot's first sample, held beside the second
   * - c\ :sub:`k` + 6
     - clk_half
     - decimation, the larger P of the slot
   * - c\ :sub:`k` + 8 to + 12
     - clk_half
     - detrough, three stages
   * - c\ :sub:`k` + 14 to + 18
     - clk_half
     - modulator model, three stages, saturated supply estimate
   * - c\ :sub:`k` + 19
     - clk_dpd
     - supply estimate, split into row and fraction
   * - c + 20
     - clk_dpd
     - tap inputs (delayed sample, bin, row, fraction, table select)
   * - c + 21
     - clk_dpd
     - table read (the macros register the address)
   * - c + 22
     - clk_dpd
     - bank-swap mux and read register
   * - c + 23 to c + 25
     - clk_dpd
     - row interpolation of the gain
   * - c + 26 to c + 28
     - clk_dpd
     - complex multiply
   * - c + 29
     - clk_dpd
     - sum stage 1, the tap products and the rounding constant reduced to a
       sum and a carry word
   * - c + 30
     - clk_dpd
     - sum stage 2, carry-propagate add of the low 18 bits
   * - c + 31
     - clk_dpd
     - sum stage 3, the high 17 bits with the carry, shift by 14 and
       saturation
   * - c + 32
     - clk_dpd
     - DAC output register
   * - c\ :sub:`k` + 20 to + 24
     - clk_half
     - envelope delay line, interpolation, envelope output register

The first sample of a slot (*c* = *c*\ :sub:`k`) waits in the sample and bin
lines from edge *c* + 4 until its estimate is registered at *c*\ :sub:`k` +
19. The second sample waits one cycle less, and the estimate register holds
for both cycles of the slot, so both samples reach the tap inputs exactly 20
cycles after their own acceptance. The estimate moves from the clk_half
register (edge *c*\ :sub:`k` + 18) into clk_dpd at the next clk_dpd edge as an
ordinary single-cycle path of 1 ns.

The tap pipeline is 8 cycles deep from the tap inputs to the product
registers, and the sample and bin lines are matched to it. A sample accepted
in cycle *c* is on ``dac_*`` in cycle *c* + 32. The specification's limit is
44 cycles from input to output, so 12 cycles remain for stages that timing
closure may add. Such stages must keep the latency even, because the DAC
slots and the captures assume that a slot's samples reach the DAC in a slot of
their own (a latency of 31 would put each DAC word across two slots).

The 35-bit carry-propagate add of the DAC sum first had stage *c* + 30 to
itself and missed setup at SS after placement (run place-2). It is now split
over stages *c* + 30 and *c* + 31, where only the saturation stood before, so
the latency stays at 32 cycles.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Quantity
     - Format
     - Range and note
   * - sample I, Q (TX, DAC, feedback)
     - 16-bit two's complement
     - -32,768 to 32,767
   * - squared envelope P
     - 32-bit unsigned
     - up to 2\ :sup:`31` at I = Q = -32,768
   * - envelope bin
     - 5-bit unsigned
     - P >> 26, saturated at 31
   * - table gain I, Q
     - Q2.14 signed, 16 bits each
     - unity is 0x4000, range -2 to just under +2
   * - supply estimate, envelope output
     - 12-bit unsigned
     - 0 to 4,095
   * - detrough entry
     - 12-bit unsigned
     - 0 to 4,095
   * - modulator model coefficient
     - Q2.14 signed
     - unity is 0x4000
   * - tap product, per component
     - 33-bit signed
     - exact
   * - envelope delay
     - 5 integer and 6 fraction bits
     - 0 to 31 63/64 slots
   * - correlator operand, sum
     - 16-bit signed, 48-bit signed
     - see Correlator

P needs all 32 bits because the most negative sample gives 2 x 2\ :sup:`30`
= 2\ :sup:`31`. The bin is P >> 26, which is 32 only for that one sample, so
the bin saturates at 31 rather than wrapping to 0. A gain of up to twice
unity (6 dB) gives room for the expansion that predistortion applies near
compression. Each component of a tap product is a difference or sum of two
16 x 16 products, each at most 2\ :sup:`30` in magnitude, so 33 bits hold it
exactly. Three or four taps add two more bits before the output is rounded.
The output takes the sum of the taps, adds 2\ :sup:`13`, shifts right by 14
(round half up, since the gains carry 14 fraction bits) and saturates to 16
bits. With tap 0 at 0x4000 and the other taps at zero, every output sample
equals its input exactly.

Table addressing and row interpolation
--------------------------------------

Each tap's table holds 16 supply rows of 32 envelope bins. The estimate *s*
splits into the row *r* = *s*\ [11:8] and the fraction *f* = *s*\ [7:0], and
the gain is interpolated linearly between rows *r* and *r* + 1. Even rows are
held in one 256x32 macro and odd rows in another, so the two rows are always
in different macros and are read in the same cycle. Row *r* is at word
address (*r* >> 1) x 32 + *b* of its parity's macro. For example, *s* = 0x5A0
gives *r* = 5 and *f* = 160. Row 5 is read from the odd macro at 64 + *b*,
row 6 from the even macro at 96 + *b*, and the gain is *g*\ :sub:`5` + 0.625
(*g*\ :sub:`6` - *g*\ :sub:`5`) after rounding down.

Row 15 has no row above it. Its even-macro address wraps to bin *b* of row 0,
and the fraction is forced to zero, so that value is never used. The
interpolation forms the difference in 17 bits and the product with the 8-bit
fraction in 25 bits, then shifts it right by 8. The result always lies between
the two row values, so it fits 16 bits without saturation.

Each macro has an active and a shadow copy. The table select travels down the
pipeline with the read, so the bank-swap mux after the macros always matches
the copy that was addressed and every tap changes copy on the same sample.


Supply path and envelope output
===============================

Slots and pairing
-----------------

The supply path runs on clk_half, one step per slot. The samples accepted in
the two cycles of a slot form a pair. If only one sample is accepted in a
slot, it is a pair of one, and a slot without an accepted sample is empty.
Both samples of a pair use the estimate of their slot. Tap history counts
accepted samples only, so tap 1 of a sample after a gap in ``tx_valid`` still
sees the last sample accepted before the gap.

Decimation and detrough
-----------------------

The decimator keeps the larger P of the pair (a lone sample's own P), so that
the supply is never set below what either sample needs. The detrough table has
64 entries of 12 bits. Its index is D >> 25 saturated at 63, and its 8-bit
fraction is bits [24:17] of D. The output interpolates between entry *i* and
*i* + 1. At index 63 there is no entry 64, so the fraction is forced to zero
there. Without that rule a full-scale pair (I = Q = 32,767, D = 0x7FFE0002)
would read entry 63 with a fraction of 255/256 and interpolate toward entry 0.
The reset contents (entry *i* = 64 *i*) make the detrough close to D >> 19.

Modulator model and saturation
------------------------------

The modulator model is a 4-tap FIR over the detrough outputs of non-empty
slots, with signed Q2.14 coefficients. Its sum is rounded like the data path
output and then saturated to 0 to 4,095. A signed FIR can overshoot or
undershoot, and without the saturation the 12-bit estimate would wrap. For
example, coefficients (1.25, -0.25, 0, 0) on a step from 1,000 to 4,095 give
4,869 in the first slot after the step, which would wrap to 773 (row 3). The
step back down to 0 gives -1,024, which would wrap to 3,072 (row 12).

In an empty slot the FIR does not advance and its output is held. The
envelope output repeats the held value in such a slot, so the modulator sees
no change and its model must not change either. A burst after a gap then
resumes from the state it left.

Envelope delay
--------------

The estimate also goes to the modulator's DAC through a delay of *d* slots,
with *d* from 0 to 31 63/64 in steps of 1/64 slot (31.25 ps). A line of
12-bit values advances every slot, empty or not, and the output interpolates
linearly between positions *d*\ :sub:`int` and *d*\ :sub:`int` + 1 toward the
older slot. With *d*\ :sub:`int` up to 31 the line needs 33 positions (0 to
32). Each position carries a valid bit, which becomes ``env_valid``.

With *d* = 0 the estimate of slot *k* is on ``env_data`` during the slot that
begins at cycle *c*\ :sub:`k` + 24, while the slot's first sample is on
``dac_*`` in cycle *c*\ :sub:`k` + 32. At *d* = 0 the envelope therefore leads
the DAC by 4 slots (8 ns), and *d* = 4 puts them in the same cycle. The
correct setting is 4 slots plus the difference between the RF path's delay
after ``dac_*`` and the envelope path's delay after ``env_data``, in slots.
The range covers an envelope path up to 8 ns slower than the RF path, or up to
56 ns faster.


Captures
========

A capture records 1,024 samples of the DAC output, 1,024 samples of the
feedback input and 1,024 supply estimates. All three run on clk_qtr and start
from one phase-0 cycle *t*\ :sub:`0`. The index rules are given in the
Urmia-DPD interface specification (section Captures), and this section gives
the reasons.

The supply entry is the estimate carried with its samples to the DAC output
stage, not the clk_half register, so supply entry *i* + 4 always belongs to
output samples 2 *i* and 2 *i* + 1, whatever stages timing closure adds. The
supply capture starts 8 cycles (4 entries) before the output capture and
spans twice its time (1,024 slots). The correlator's lags of +3 to -4 then
find their supply entries inside the capture (entries 1 to 519).

Each packer fills a word register on clk_dpd and copies it into a holding
register in the phase-3 cycle. The clk_qtr macro writes the holding register
at the next clk_qtr edge, four cycles later. Output and feedback words (four
samples of 32 bits, 128 bits) come every clk_qtr period and supply words
(four entries of 16 bits, 64 bits) every second period.

The feedback capture is the output capture delayed by the observation loop
delay L (``LOOP_DELAY``, 0 to 255 clk_dpd cycles), so that feedback sample
*n* is the response to output sample *n*. A packer word must start at a
clk_qtr edge, so the delay is split into two parts. The feedback capture
starts floor(L / 4) clk_qtr periods after the output capture, and a short
register line in the feedback path takes up the remaining L mod 4 cycles. The
line has 3 - (L mod 4) registers, matched so that the feedback path is exactly
L mod 4 cycles shorter than it is at L = 0. Added to the later start, this
gives a total offset of exactly L cycles. For example, L = 42 starts the
feedback capture 10 clk_qtr periods late and uses one register of the line.

``fb_valid`` is registered with the feedback sample and not used further.
Captures record every cycle, valid or not.


Correlator
==========

Estimator
---------

After a capture, when ``CTRL.corr_enable`` is set, the correlator measures
how far the real supply at the PA is from the RF that it belongs to. We use
only the first sample of each output slot. For slot *j* it forms the
envelope-power error between feedback and output,
``e[j] = sat16(P16(fb[2j]) - P16(out[2j]))``, with P16(x) = (I\ :sup:`2` +
Q\ :sup:`2`) >> 16. It then correlates *e* with the supply capture at eight
lags, ``C(l) = sum over j = 0..511 of sup[j+4-l] * e[j]``, for *l* = -4 to
+3.

The sign follows from the index rules. Supply entry *j* + 4 belongs to the
same slot as output sample 2 *j*, so ``sup[j+4-l]`` is the estimate of the
slot *l* slots earlier. Suppose the real supply at the PA in slot *j* follows
the estimate of slot *j* - *D*, that is the supply arrives *D* slots late. A
higher supply than the tables assumed gives more PA gain and a larger feedback
envelope, so *e*\ [*j*] rises with the estimate of slot *j* - *D*, and *C*
peaks at *l* = *D*. The envelope must then leave *D* slots earlier, so the
delay drops by *D*. The supply values are not mean-removed, so a gain error
that is constant over the capture adds nearly the same amount to every lag
and leaves the peak in place. The envelope delay moves what is measured,
since a change of *d* shifts the real supply against the RF, and the loop
closes.

Both P16 values are 0 to 32,768, so *e* fits 16 bits. Each product is at most
4,095 x 32,768, and a sum of 512 of them stays below 2\ :sup:`37`, well inside
the 48-bit accumulators. One multiply-accumulate unit per lag accumulates the
512 terms in 512 clk_qtr cycles. A pass takes at most 542: 520 cycles to
stream the captures, 5 to drain the pipeline, 8 for the peak scan, 1 for the
floor and peak test, 6 for the fraction's division and 2 to finish.

Update rule
-----------

The peak *p* is the lag with the largest sum (the lowest lag among equal
maxima). The delay is updated only if *C*\ (*p*) is above the floor
(``CORR_FLOOR`` x 2\ :sup:`16`) and strictly larger than each neighbour that
exists. An idle capture gives eight equal sums, and a noisy one a weak peak,
and neither moves the delay. A skipped update leaves the delay as it is and
sets a status bit.

At the inner lags (-3 to +2) a parabola through *C*\ (*p* - 1), *C*\ (*p*) and
*C*\ (*p* + 1) refines the peak. Its vertex is at *p* - *num* / *den*, with
*num* = *C*\ (*p* - 1) - *C*\ (*p* + 1) and *den* = 2 (2 *C*\ (*p*) -
*C*\ (*p* - 1) - *C*\ (*p* + 1)), which is positive at a strict peak. A strict
peak also gives \|*num*\| < *den* / 2, so the fraction is less than half a
slot. We compute it in 1/64 steps, rounded toward *p* and limited to 32. At
-4 and +3 one neighbour is missing, and only the integer lag is applied.

The new delay, in 1/64 slot, is the delay in use at the start of the capture
less 64 *p* and the fraction. It is computed with 13 signed bits (it can reach
-192 or 2,303) and saturated to 0 to 2,047, and a status bit records the
saturation. For example, with *d* = 6.0 and the largest sum, 200, at lag 1,
with 100 at lag 0 and 150 at lag 2, we get *num* = -50 and *den* = 300. The
fraction is +10/64 and the new delay is 384 - 74 = 310/64, or 4 54/64 slots.

The update is sent to the register record on hclk, never applied on the clk_dpd
side directly (section Control).


Control
=======

An AHB-Lite slave on hclk holds the configuration registers, the detrough
table and the model coefficients as a record, and gives windows onto the
shadow tables, the captures and the correlator sums. The record is the copy
of record of the configuration, ``ENV_DELAY`` included, and the clk_dpd
family only follows it. A read therefore returns the value in use, and a
replay after a reset of the clk_dpd family restores it.

Nothing on hclk reaches the other clocks except through synchronizers. A
command channel carries one register access at a time to the clk_qtr side by
a four-phase handshake, and an update channel brings the correlator's new
delay back the same way. Requests and acknowledges are levels, each through a
``dpd_sync_bit``. A level, unlike a toggle, cannot create a transfer when one
side alone is reset. Only these levels and the state machines are reset. The
command, address and data fields have no reset and stay as launched while
their request or acknowledge is up, so a reset of one side never hands reset
values to the other. The hclk side follows the clk_dpd family through two
synchronized levels, ``alive`` and ``cfg_ready``, and replays the record after
a reset of the family or reads it back after a reset of its own. If the
family goes into reset before a readback has finished, the words read so far
come from a configuration that is gone, so the sequencer resets the record in
that cycle and later replays it with its reset values. The outcomes at the
ports are given in the Urmia-DPD interface specification (sections Resets,
Both resets and Where requests meet).

The receiver on clk_qtr answers a capture read with ERROR while a capture or
a pass runs, because the capture sequencer and then the correlator own the
capture macros' single ports. It answers a CORR_SUM read with ERROR while a
pass runs, because the sums are still accumulating.

The table loader on clk_qtr carries shadow accesses to the tiles over the
shadow write bus. A tile never writes the copy that is live in it, and the
loader issues no shadow access within 2 clk_qtr periods after a change of
``TABLE_SELECT``, the time the clk_dpd side takes to follow it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 16 34

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Drives
   * - clk_dpd
     - port ``clk_dpd``
     - 1.0 ns
     - 30 ps
     - input, taps, tables, output, packers' word registers
   * - clk_half
     - clock gate on clk_dpd
     - 2.0 ns
     - 60 ps
     - supply path, envelope output (``env_clk``)
   * - clk_qtr
     - clock gate on clk_dpd
     - 4.0 ns
     - 120 ps
     - captures, correlator, table loader, configuration
   * - hclk
     - port ``hclk``, asynchronous
     - 5.0 ns or longer
     - 150 ps
     - AHB-Lite slave and register record

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps for every
clock. Sign-off is at SS (0.63 V, 100 C) with hold also closed at FF.

Divided clocks
--------------

A 2-bit counter ``phase`` on clk_dpd numbers the cycles of each clk_qtr
period, 0 in the cycle that begins with a clk_qtr rising edge. Two
integrated clock gates on clk_dpd produce the divided clocks. clk_half is
enabled when ``phase[0]`` is 1 and clk_qtr when ``phase`` is 3, so clk_half
rises at the start of the phase-0 and phase-2 cycles and clk_qtr at the start
of the phase-0 cycle. Each divided pulse is the high half of one clk_dpd
cycle (0.5 ns), a duty cycle of 25% for clk_half and 12.5% for clk_qtr, and
every divided rising edge coincides with a clk_dpd rising edge.

We use gates rather than divider flip-flops for two reasons. A clock made by a
flip-flop changes in the same simulation step as the clk_dpd data it
captures, so zero-delay RTL and netlist simulation race at every crossing
from clk_dpd and disagree with static timing. The gate is also about 80 ps
faster than a divider flip-flop and bypass mux at SS. The gate's test enable
is the bypass, so in scan mode both divided clocks are clk_dpd through the
same gate and their arrivals are the same as in functional mode.

Clock tree budget
-----------------

About 5,500 flip-flops and the 12 table macros are on clk_dpd, and about
2,500 sinks and the 3 capture macros are on the divided clocks. The gates sit
beside the clock root, just south of the macro band at mid-width, so the
divided trees start near the root and are built shallower, taking up the
gate's delay. No delay is added to clk_dpd.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - At SS
     - clk_dpd
     - clk_half, clk_qtr
   * - insertion delay, limit
     - 350 ps
     - 420 ps
   * - planned tree
     - 260 to 300 ps, LVT BUFx12, clock wires on M5
     - root segment, then the gate (about 40 to 90 ps), then a tree built to
       match clk_dpd
   * - skew within the domain
     - 80 ps
     - 80 ps
   * - skew at crossing registers
     - reference
     - within 80 ps of the clk_dpd arrival

The gate's delay is estimated as the 116 to 170 ps of the earlier divider
flip-flop and mux less the 80 ps saved, so it rests on the same estimate. The
clock tree reports at SS and FF measure the real figures.

The tree stage feeds each gate and SRAM clock pin from the point of the tree
that lines its branch up with the rest, on placement estimates of the clock
wires. Those estimates put every branch 40 to 90 ps late at SS, and a branch
fed over one long wire, as an SRAM's is, the most, so once routed such a
branch comes early. The first round of the ECO therefore balances the branches
again on the extracted arrivals of the routed layout. It adds one delay buffer
at a time at the feed that lowers the worst of the skew figures (each domain
and each crossing with a target) until all are within 60 ps, 20 ps inside the
80 ps target, and then routes and extracts the layout before the timing round
repairs hold on it.

Before that balancing, the tree stage moves each register that the tree
builder left more than 20 ps off its tree's median to the nearest leaf within
30 um whose registers are in line with the median. It fills a leaf only up
to the tree builder's cluster size of 20 clock sinks; the registers past that go, in
groups of at most 20, to new leaf buffers fed from the net that feeds that
leaf's buffer and placed among them. Without that limit, one leaf of run
full-9 ended with 92 sinks and a 133 um wire, and 127 clock pins were over
the 60 ps slew that sign-off allows at TT. Leaving those registers where they
were instead (run full-10) kept them off the median, and hold repair at FF
then cost 21 ps of setup at SS.


Resets
======

``rst_n`` resets the clk_dpd family (clk_dpd, clk_half and clk_qtr) and
``hresetn`` the hclk side. Both may be asserted at any time, asynchronously.
``hresetn`` is released as AHB-Lite requires, just after an hclk rising edge
and in time for the next. ASAP7 has no scan flip-flop with an asynchronous
reset, so every functional flip-flop has a synchronous reset.

Each reset pin enters a ``dpd_reset_sync`` (two flip-flops with asynchronous
clear, released synchronously) and then two plain flip-flops. The plain
flip-flops give the assertion a clock relation, because the synchronizer's
output falls at an arbitrary time and would otherwise reach synchronous-reset
logic and the divider's clear without one. On hclk this gives ``hrst``.

On clk_dpd a sequencer follows. A divided clock stops while its divider is
cleared, so resetting it needs care. While the synchronized reset is asserted,
the sequencer holds ``phase`` at 0 and both gates closed. When it falls, the
divider runs for 8 clk_dpd cycles with ``rst_sync`` still asserted, which
gives clk_half 5 edges and clk_qtr 2 edges in reset. The sequencer then
releases ``rst_sync`` from one clk_dpd register in a phase-3 cycle. The edge
that ends that cycle is a rising edge of all three clocks, so all three
domains leave reset at the same clk_qtr edge and the first cycle out of reset
is phase 0. ``rst_sync`` is a timed single-cycle path to every functional
flip-flop of the family. A unit may register it again locally only if the
release reaches all its flip-flops at the same edge.

The AHB slave also samples the ``hresetn`` pin itself in one flip-flop at
every hclk rising edge, which sees the release at the next edge without a
synchronizer. While the sample is low the slave takes no transfer and drives
``ahb_hreadyout`` high with ``ahb_hresp`` OKAY. A sample taken as the pin
falls may settle either way, so this begins at the first or the second edge
after the fall. A transfer presented in the first cycle after the pin rises
is taken and held in wait states until ``hrst`` is released and the readback
has ended, and then completes as in service.

In test mode both synchronizers and the sequencer are bypassed, so
``rst_sync`` follows ``rst_n`` and ``hrst`` follows ``hresetn`` directly. The
synchronizers and the sequencer are not on the scan chains.

Minimum lengths
---------------

A pulse of any length is caught, because the synchronizer is cleared
asynchronously and holds its output low for two edges after the pin rises.
The minimum lengths make sure that, while the pin is still low, the
assertion has reached every register of its own domain and, for ``rst_n``,
the hclk side. The worst cases below include an edge lost to metastability in
the first plain flip-flop, which can only happen when the pin falls just
before that edge.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step after the pin falls (worst case, hclk at 5.0 ns)
     - rst_n
     - hresetn
   * - synchronizer cleared
     - at once
     - at once
   * - two plain flip-flops, then ``rst_sync`` and ``alive`` (clk_dpd) or
       ``hrst`` (hclk)
     - 3 ns (3 periods)
     - 10 ns (2 periods)
   * - functional registers of the domain cleared
     - 4 ns
     - 15 ns
   * - ``alive`` through the hclk synchronizer, one edge possibly lost to
       metastability
     - 13 ns (3 ns and 2 hclk periods)
     -
   * - minimum length
     - 16 clk_dpd cycles and at least 3 hclk cycles
     - 4 hclk cycles

For ``rst_n`` the slowest step is the hclk side learning of the reset, which
it needs in order to drop its own request and stop trusting the other side's
levels. We round 13 ns up to 16 clk_dpd cycles and ask for at least 3 hclk
cycles as well, so that a slower hclk is covered. At any hclk period of
5.0 ns or longer this leaves at least 2.3 ns (at 5.33 ns) for clock-to-output
delay and wiring. For ``hresetn`` the hclk registers are cleared at the third
hclk edge, and four cycles leave one period of margin.
The divided clocks' edges in reset do not depend on the length, because the
sequencer provides them after the pin rises, and the divided domains are
cleared at those edges. After ``rst_n`` rises, the first clk_qtr edge out of
reset is the 16th clk_dpd edge (the 17th if the synchronizer resolves late).


Crossings
=========

Every path among clk_dpd, clk_half and clk_qtr is timed at both corners, and
none is false. Three groups of paths are multicycle, each qualified by a
phase enable decoded from the divider's own counter, each with its reason in
the SDC and an assertion in the RTL that the load happens only in its phase.

.. list-table::
   :header-rows: 1
   :widths: 28 18 10 44

   * - Path
     - Clocks
     - Setup
     - Qualifier and reason
   * - shadow write bus into each tile's bus register
     - clk_qtr to clk_dpd
     - 3 clk_dpd cycles
     - the loader holds the bus for two clk_qtr periods and the tile loads it
       only in phase 2 of the first
   * - tile read register back to the loader
     - clk_dpd to clk_qtr
     - 3 clk_dpd cycles
     - the tile reads its macro in phase 3, loads the read register only in
       the next phase 0, and the loader samples it at the following clk_qtr
       edge
   * - packer holding registers into the capture macros
     - clk_dpd to clk_qtr
     - 4 clk_dpd cycles
     - the holding register is loaded only in phase 3 and written by the
       macro at the next clk_qtr edge

Each multicycle setup comes with the matching hold setting, so that hold is
still checked against the launch edge. The RTL's assertions, among them
these phase checks in the taps and packers and the protocol checks of the
command channel, loader, receiver, host sequencer, update sender and divider,
are disabled in test mode (``test_mode`` 1), because scan shift loads every
register with arbitrary data and scan mode does not use the functional
multicycle paths. Every other path among the three is an ordinary
single-cycle path. The main ones are P into the decimation register
(clk_dpd to clk_half, 1 ns), the supply estimate into clk_dpd (1 ns), the
configuration registers on clk_qtr into clk_dpd and clk_half logic, and
``rst_sync`` and ``phase`` into all three domains.

hclk is asynchronous to the other three clocks. Data crosses to and from hclk
only as a level through a ``dpd_sync_bit`` or as a field held stable while
such a level is up. Each held field must reach its receiving register within
one period of the receiving clock, which is less than the two edges that the
qualifying level takes through its synchronizer, and the SDC bounds these
paths with a maximum delay rather than cutting them.


Modes and test
==============

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mode
     - Clocks
     - Settings
   * - func
     - clk_dpd 1.0 ns, clk_half and clk_qtr generated by the gates, hclk
       5.0 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - scan
     - clk_dpd 10 ns with both divided clocks equal to it, hclk 10 ns
     - ``test_mode`` 1, ``scan_en`` free

Every flip-flop except the reset synchronizers and the sequencer is on one of
the eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``). A chain stays
within one clock, with a lockup latch where it passes between branches of the
tree, and ``scan_out`` is gated by ``scan_en``.

Clock gates (``dpd_clock_gate``, the kit's ICG cell after synthesis) stop the
correlator when idle, the capture packers and capture control when no capture
runs, the table loader when idle, the detrough and coefficient registers and
the hclk register record except when written. Their test enable is
``scan_en``. The scan SDC leaves ``scan_en`` free with the scan port budget
and holds only ``test_mode``. With ``scan_en`` held at 1, static timing would
pass no clock edge through a gate and every gated register would go untimed.
Shift and capture paths are then both timed at 100 MHz.

The flow reads a third SDC, the functional one with ``scan_en`` free. A net
held constant is neither buffered nor repaired, so with ``scan_en`` at 0 its
9,500 scan enable pins would hang on the bare port (run full-1). Free,
``scan_en`` is timed against clk_dpd, and its paths into the hclk registers
would then have the 1 ns between a clk_dpd edge and the next hclk edge, a
crossing that neither mode has. The flow's SDC gives them 2 ns instead,
because the hold buffers that scan mode needs on the ``scan_en`` trunk cost
77 ps of setup on that crossing in run full-12.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 18 34

   * - Macro
     - Count
     - Clock
     - Size (um)
     - Use
   * - fakeram7_256x32
     - 12
     - clk_dpd
     - 8.36 x 42
     - tap tables, 3 taps x 2 row parities x active and shadow copy
   * - fakeram_256x128
     - 2
     - clk_qtr
     - 16.72 x 84
     - output and feedback captures
   * - fakeram_256x64
     - 1
     - clk_qtr
     - 16.72 x 42
     - supply capture

Each macro sits behind a wrapper of our own (``dpd_ram_256x32``,
``dpd_ram_256x128``, ``dpd_ram_256x64``). The tap count is the top-level
parameter ``TAPS``, 3 as planned. Four taps (16 table macros, 19 in all) were
allowed if the first synthesis fell well short of 50,000 cells. It gave
97,375 cells, about twice that, so ``TAPS`` stays at 3. The kit's
views of these macros are typical only, so the SDC derates them by 10% and
every figure that rests on them is an estimate. The macros have no write
mask, which is why sub-word writes to the tables are refused.


Floorplan
=========

Macro band
----------

The 12 table macros form a band 85 um high across the die, two 42 um macros
stacked 0.96 um apart, which leaves the router M4 tracks to the upper copy's
lowest pins. Each tap has a tile of its own. Its even-row copies stand on the
west, mirrored so that their pins face east, its odd-row copies stand on the
east facing west, and the tap's arithmetic sits in the channel between them.

A tap holds about 1,000 to 1,150 um\ :sup:`2` of cells after repair. A
channel of 26 um leaves rows of 22 um inside the 2 um macro halos. Rows of
22 um get well taps (rows under 14 um beside a macro do not), and 22 x 84 =
1,848 um\ :sup:`2` of rows makes the channel 54% to 62% full. A tile is then
8.36 + 26 + 8.36 = 42.72 um wide.

The capture tile stands at the east end of the band. The output capture faces
east and the feedback capture faces west across a 20 um channel for the
packers, 16.72 + 20 + 16.72 = 53.44 um in all. The band is 3 x 42.72 + 53.44
= 181.6 um long. The supply capture stands on the south edge below the
capture tile.

.. code-block:: text

                             AHB pins (north)
        +-----------------------------------------------------------+
        |  AHB slave, register record, table loader                 |
        +---------+---------+---------+---------------------------+ |
        | E1   O1 | E1   O1 | E1   O1 | OUT     packers       FB  | |
        |  tap 0  |  tap 1  |  tap 2  |       capture tile        | |
        | E0   O0 | E0   O0 | E0   O0 |                           | |
        +---------+---------+---------+---------------------------+ |
   TX   |  input stage,    clock root,   combiner,   correlator  SUP| DAC,
   pins |  supply path     clock gates   output                     | envelope
        +-----------------------------------------------------------+
                           feedback pins (south)

E0 and E1 are the even-row macros of copies 0 and 1, and O0 and O1 the
odd-row macros.

Outline and utilization
-----------------------

The outline is derived backwards from the 52% target, with the macros
counted. The plan put the core at 186 x 146 um inside a die of about
190 x 150 um, a ratio of 1.27, with the band at about y = 44 to 128 um. The
derivation below rests on about 50,000 standard cells, which was an estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area (um\ :sup:`2`)
   * - core, 186 x 146
     - 27,156
   * - 12 x fakeram7_256x32
     - 4,213
   * - 2 x fakeram_256x128
     - 2,809
   * - 1 x fakeram_256x64
     - 702
   * - macros in all (28% of the core)
     - 7,725
   * - standard cells at 52% utilization, macros counted
     - 6,396 (0.128 per cell at 50,000 cells)
   * - first synthesis (flat, 97,375 cells), with the macros
     - 19,542 (standard cells about 11,974 with scan flops)

The first synthesis at ``TAPS`` = 3 gave about twice the estimated cell
count, so four taps are out and the outline was set from the synthesized area
at 52%. Later syntheses keep each tap as a module of its own (run place-1
explains why) and give about 100,500 cells. From them the die comes out at
204 x 204 um. The core width beyond the planned band went into the channels,
and the band lies with two thirds of the free height to the south.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Planned
     - Placed (run place-2)
   * - standard cells
     - about 50,000
     - 101,588, of them 9,439 scan flip-flops
   * - core
     - 186 x 146 um
     - 199.6 x 199.8 um
   * - die
     - about 190 x 150 um
     - 204.0 x 204.1 um
   * - aspect ratio
     - 1.27
     - 1.00
   * - macros in the core
     - 28%
     - 19%
   * - utilization, macros counted
     - 52%
     - 52.0% at the floorplan, 51.5% placed
   * - macro band
     - y = 44 to 128 um
     - y = 79.4 to 163.4 um
   * - rows north and south of the band
     - about 18 um and 40 um
     - about 39 um and 77 um
   * - tap channels
     - 26 um
     - 29.9 um
   * - capture channel
     - 20 um
     - 23.9 um

The outline was fixed at RTL freeze (section Status): a die of 204.498 x
204.660 um around a core of 200.178 x 200.340 um.

With four taps one row of tiles would no longer fit the allowed ratio of 1.3.
The capture tile would then move below the east end of the band beside the
supply capture, and the die would become about 180 x 195 um
(9,129 um\ :sup:`2` of macros). At the measured cell count this case does
not arise.

Placement regions
-----------------

North of the band are the AHB slave, the register record and the table loader,
with the AHB pins on the north edge, and the shadow write bus enters each
channel from the top. South of the band are the input stage and the supply
path in the west beside the TX pins, the clock root with the divider counter
and the clock gates at mid-width, the tap combiner and the output stage in the
east beside the DAC and envelope pins, and the correlator beside the capture
tile and the feedback pins on the south edge. The sample line and the supply
row enter each channel from the bottom, and the tap products leave it the same
way.

Routing and power
-----------------

Signals use M1 to M7 and cross the macros only on M5 to M7. At least a third
of the M7 tracks is kept free for the other chains' DAC buses, as routing
blockages in evenly spaced vertical bands. Each of the 6 bands takes a sixth
of a third of the 3,195 M7 tracks, rounded up to 178, which reserves 1,068
tracks (33.4%). The floorplan check and the views check fail if the bands
hold less than exactly a third. Power uses M1 and M2 rails, M5 and M6 straps
and a mesh on M8 and M9, with M7 carrying only the vias between them outside
the reserved bands. M6 and M8 both run east to west, so the M8 straps lie
directly over M6 straps, where M7 can join them, and the macros' M4 supply
pins are joined by M5 straps. Static IR drop must stay within 3% on each rail
with the macros at 2.5 mW per 256x32, 3 mW per 256x128 and 2 mW for the
256x64, 38 mW in all.

Hold repair
-----------

The tree stage, global routing and the ECO's timing round each repair design
rules and setup with SS and FF loaded together, and hold afterwards with one
corner loaded at a time. With both corners in one session the timer gives the
fast corner's clk_half and clk_qtr arrivals the slow corner's delays from the
clk_dpd port up to the divider gates. It then shows hold misses at FF on the
crossings into the divided clocks that neither corner has alone, and that
sign-off, which times one corner at a time, never sees. So SS alone measures
setup, FF alone repairs hold, and SS alone repairs hold and measures setup
again. The stage stops when setup at SS has lost more than 5 ps of worst
slack or 50 ps of TNS to the hold buffers, about one buffer on a critical
path. The margins stay those of release 1.0: 10 ps on every path, 20 ps more
on every input and output port, and 10 ps for setup and for hold in the ECO.

Every repair up to the ECO reads the functional mode's SDC, in which
``hresetn`` has no hold check (it is released just after an hclk edge, as
AHB-Lite releases it). The scan mode's SDC times it as an AHB input with a
hold check into the AHB slave's sample flop (``u_clock_reset.hresetn_level``),
which no functional repair therefore sees. Run full-12 missed that check at FF
by 11.5 ps, the only scan-mode endpoint under the 10 ps margin. The ECO's
timing round therefore has a fourth hold phase, between the FF and the SS
phases: FF alone, with the scan mode's SDC and the divider gates' test enable
released in the timer as in the flow's scan-mode reports. The SS phase after it
measures functional setup again.

Fanout limit
------------

Design repair before routing sees each wire as an estimate. A select net with
many loads can meet the slew limit of 320 ps there and break it once routed,
because its wire rather than its driver sets the slew. Run full-2 had an
86-load net under an INVx5 at 347 ps (SS) and run full-3 a 105-load net under
a BUFx10 at 326 ps (FF). The repairs before routing keep 20% of the limit
(256 ps). For a compact net the slew grows about in proportion to the loads,
since the pin capacitance and the wire that joins the pins both grow with
their number. The worse of the two nets then allows 86 x 256 / 347 = 63
loads, the other 105 x 256 / 326 = 82. We take 64, which by the same
proportion puts the worse net at 258 ps. The limit applies from the tree
stage on, where the design repairs of the tree stage and of global routing
split every net above it. In the placed database of run full-4, 50 signal
nets had more than 64 loads, the largest 105.

Vt recovery
-----------

``make vt-recovery`` is a stage after the ECO that ``make signoff`` does not
run. At TT the SRAMs draw most of the leakage, and of the standard cells the
SLVT ones draw about six times as much as the LVT ones while being far fewer
(run full-6: 0.244 against 0.041 mW). An LVT twin has the layout of its SLVT
cell, so a swap keeps every wire. The stage swaps the SLVT cells in order of
setup slack at SS, in the functional mode, where every path through a
swapped cell keeps 25 ps: the 20 ps that release 1.1 asks and 5 ps for the
difference between the flow's extraction and sign-off's. Endpoints that
start under 25 ps keep their slack of the start. Cells on a clock network
stay as they are, since a swap would move the clock's latency and the port
budgets measured from it. The scan mode at SS then checks the list, FF
checks hold in both modes, and the list is written into a copy of the ECO's
database, which must keep every instance's place, orientation, nets and
wires. The judgement of each session re-times the whole design first.


Output clipping flag
====================

This section describes a planned change that is not in this release. STATUS
bit 11, output_clipped, was planned for release 1.2, which has been
deferred. The change exists only as patches to the RTL and tests and as a
functional ECO of release 1.1's routed database, and this release's RTL and
layout do not contain it. As planned, the bit tells the DSP whether ``sat16``
clamped a sample of the last output capture (Urmia-DPD interface
specification, section Output clipping flag). The change is kept to a few
registers and the gates of their next state, because it is made as an ECO on
the routed database.

Where the flag is taken
-----------------------

The combiner already decides the clamp in sum stage 3, where ``overflow_i``
and ``overflow_q`` select the limit in place of the shifted sum. We register
their OR beside ``output_i`` and ``output_q`` and carry it with the sample
into the DAC register, cleared in cycles without a valid sample, so the flag
of each cycle sits beside the ``dac_*`` word that the output packer takes.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 34

   * - Register
     - Clock
     - Reset
     - Next state
   * - ``u_datapath.u_combiner.output_clamped``
     - clk_dpd
     - none
     - ``overflow_i | overflow_q``
   * - ``u_datapath.u_combiner.dac_clamped``
     - clk_dpd
     - ``rst_sync``
     - ``output_valid & output_clamped``
   * - ``u_capture.u_output_packer.word_clamped``
     - packer clock
     - none
     - the sample's flag in phase 0, ORed with it in phases 1 to 3
   * - ``u_capture.u_output_packer.hold_clamped``
     - packer clock
     - none
     - ``word_clamped | sample_clamped`` in phase 3, with ``hold``
   * - ``u_capture.u_control.output_clipped``
     - capture control clock
     - ``rst_sync``
     - cleared by ``capture_start``, set when ``output_write`` writes a word
       whose ``hold_clamped`` is 1

The packer clock is clk_dpd gated by capture_busy, and the capture control
clock is clk_qtr gated by reset, start or busy, as for the registers beside
them. The feedback packer is the same module with its flag input tied low, so
synthesis removes its two flag registers.

How the flag follows the sample
-------------------------------

The holding register and its flag load together at the phase-3 edge, and the
sequencer writes the word into OUT at the next clk_qtr edge. The flag
register takes ``hold_clamped`` at that same edge, in the same cycle and
under the same ``output_write`` as the macro, so it covers exactly the 256
words, 1,024 samples, that the capture writes. A sample one cycle before the
first recorded one lies in the packer's previous word, which is never
written, and one after the last lies in a word that is loaded but not
written.

The path from ``hold_clamped`` to ``output_clipped`` is a new crossing
from the packer clock (clk_dpd) into the capture control clock (clk_qtr). It
is the 4-cycle multicycle path of the holding registers into clk_qtr, for
the same reason as theirs: the register loads only in phase 3, at a clk_qtr
edge, and is read at the next clk_qtr edge. The SDC names those registers as
``u_capture.u_*_packer.hold*``, which takes in the new one, so the
constraints stay as they are, although their comment speaks of the macro
only. The assertion ``hold_loads_in_phase_3`` in the packer now covers the
flag too, which is its proof. The skew of the new pair is measured by the
skew and crossing reports on the ECO's layout. Every other new path is
single-cycle in one clock. STATUS reaches hclk through the reply word, which
is already a qualified crossing.

STATUS bit 11 is the flag in the receiver's status word, and the hclk side
shows it as it shows the other clk_qtr bits, as 0 while the clk_dpd family
is not ready. The receiver's ``reply_data[11]`` is therefore the one
existing register whose next state changes.

Scan
----

Each new register becomes a scan flop of the release's kind and drive. Its
clock source is read from the patched synthesis (clk_dpd, the packer gate or
the capture control gate), and it takes the leaf net of the nearest scan
flop on that source. The ECO traces that leaf back through the tree and
stops if it reaches another source, because a leaf of the correlator's or
the loader's gate is stopped during a capture. The new flop joins its
neighbour's chain just ahead of it: it takes over the net on the
neighbour's scan input, after any lockup latch there, drives that input from
its own output, and takes the neighbour's scan enable. It then shares the
neighbour's leaf, so no lockup latch is needed, and no scan port is added.
Hold on the new shift hops is repaired with the scan enable free, as
elsewhere. The five registers lengthen the chains they join by one flop
each, and the ECO writes the new chain order with the database.

The ECO on the routed database
------------------------------

``make`` synthesises the patched RTL with the release's settings. The
registers that the patch adds or changes are listed in the ECO script
(``flow/scripts/clip_eco.tcl``), the five above and ``reply_data[11]``,
because a structural comparison of the two syntheses is of no use: ABC
restructures the whole netlist, and about 6,000 registers' cones differed in
form although only six changed in function. The ECO starts from the final
database after release 1.1's two timing rounds and copies the fan-in cone
of each new register from the new netlist, cell by cell, stopping at
registers, clock gates, ports and macros, which keep their names in both.

Two changes are built by hand instead, from nets that the layout has
already. The cone of ``output_clamped`` would copy the sum-stage-3 adder, a
stage with little setup slack. The output registers
already decide the clamp: bits 0 to 14 of ``output_i`` are an AO21 of a
select that is low on overflow and a term that is high on a positive one,
and bits 4 to 14 of ``output_q`` an OA21 of a term that is high on a
positive overflow and one that is low on a negative one. The ECO finds
these four shared nets on those cells and takes the flag as a NAND2 and an
OR3 of them. The cone of ``reply_data[11]`` holds the whole reply
multiplexer, 458 cells in the patched synthesis, and a first trial that
copied it (run clip-1) rerouted 801 nets and left the router with 4,454
violations after its first pass. The register's old next state is 0
whenever a STATUS read executes, so the new one is the old one ORed with a
term that is true only then and only with the flag set: the state is
EXECUTE, the command is a read, and its address is 0x001C. Synthesis keeps
the receiver's state one-hot, EXECUTE in ``state[3]``, which is entered from
IDLE (``state[0]``) on the request, and names the command's write flag and
address after the receiver's outputs ``loader_write`` and
``config_address``. Eight cells make the term and the OR. Sign-off's
``equiv`` check proves both hand-built changes against the patched
synthesis, and ``rtl`` against the patched RTL.

The new registers are placed beside the flops whose leaves they take, and
each new gate at the mean of its inputs' drivers and its output's loads;
all are then legalized with every other cell locked. Setup is repaired with
both corners, keeping 20 ps, and hold one corner a session with the timing
ECO's margin. The release's own paths keep both already (23.6 ps of setup at
SS in full-6), so only the touched paths change. The
changed nets are routed globally and in detail, with the timing ECO's retry
on DRT-1231, then fill and GDS follow as in the timing rounds. The script
writes the registers that it added, and the finish step the nets that it
rerouted. From these lists
``flow/scripts/clip_frozen.py`` writes the ``[frozen]`` table of the ECO's
sign-off configuration, so that sign-off checks that nothing else changed.


Sign-off
========

The block is one flat level, so its flat timing is the sign-off run itself.
``signoff run`` times the extracted final layout in both modes at SS and FF
with 5% OCV, and there is no hierarchy to time across. ``make signoff``
builds the layout from the checkout to GDS and then runs the sign-off command
and the checks below, which cover the targets that the command does not
measure. Each of our checks is also run on a broken input, on which it must
fail.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Judges
     - Broken input
   * - skew report (``scripts/clock_report.tcl``, ``make skew-report``)
     - insertion delay per clock, skew per domain and at the crossing
       registers with both arrivals of the worst pair, at SS and FF in both
       modes, the divided clocks traced from the port in scan mode too
     - targets no tree can meet, in scan mode
   * - crossing path report (``scripts/crossing_report.tcl``)
     - every path among clk_dpd, clk_half and clk_qtr with its setup and hold
       slack at SS and FF in both modes, single-cycle or under an exception
       with its reason from the SDC
     - a copy of the SDC with a multicycle path that gives no reason, a false
       path and the supply estimate cut from its clock
   * - ECO timing (``make eco-timing``)
     - worst setup and hold before and after the ECO, each mode and corner
     - a table with one negative slack, and one that lacks a case
   * - main bench on damaged RTL (``make bench-broken``, outside
       ``make signoff``)
     - each main-bench check that no mutant had made fail, on a copy of the
       RTL with one fault for it
     - an unchanged copy, which must pass
   * - scan shift simulation (``tests/cases/scan``)
     - patterns through every chain of the final netlist in scan mode
     - one scan input tied low
   * - four-state reset simulation (``tests/cases/xcheck``)
     - no control output unknown after reset
     - the data path's reset removed
   * - floorplan check (``scripts/check_floorplan.tcl``) on the final
       database
     - utilization, outline, SLVT share, halos, pin sides, macro
       orientation, scan flops, routing layers, M7 reservation
     - a placed copy with one fault of each kind
   * - hand-off views (``scripts/check_views.py``)
     - outline, pins, supplies and M7 bands of LEF, GDS and netlist, the
       netlist, parasitics and port slacks against sign-off's, the late and
       early timing models within their allowance
     - a copy of the views with one fault for each part

``make views`` writes the hand-off views from the final layout: GDS, abstract
LEF, late and early Liberty models at SS and FF, netlist, parasitics, the SDC of each mode
and corner and the scan chain order. The Urmia-DPD integration notes say
which view serves what.

Status
======

RTL freeze
----------

The RTL was frozen at commit e059eee for releases 1.0 and 1.1. Commit d74ac14
changes it for release 1.1.1: the AHB slave's sample of ``hresetn``, ERROR for
CORR_SUM reads during a pass, the 10-bit ``ENV_DELAY`` generation and the
assertions' test-mode condition. ``TAPS`` is 3. Synthesis gives 101,587 cells
(run full-7), about twice the planned 50,000 with every unit at its specified
size, and run full-1 placed 102,285 standard cells and 15 macros. The outline is a die of 204.498 x
204.660 um (ratio 1.001) around a core of 200.178 x 200.340 um, at 51.4%
utilization after placement with the macros counted. A later RTL change needs a
reason from a report, a review case or a failing test.

Results
-------

Run full-4 is release 1.0. The sign-off command passes on it in both modes at
SS, TT and FF, ``signoff run --release`` on the same build passes too, and
every check of our own passes. Run full-5 built the same inputs again from an
empty folder, every stage included, and came out equal to full-4 file for
file and figure for figure. The figures below come from the runs named in the
table, and runs/ has their records.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - full-4, ``make signoff`` (commit a557176, the ECO at d4d10c1, the
       stages before it reused from full-3)
     - GDS reached through the two ECO rounds. The sign-off command gives
       SIGNOFF PASS in both modes at SS, TT and FF: setup +23.5 ps, hold
       +9.5 ps at FF, slew, capacitance and fanout met, power 87.75 mW, IR
       drop 2.75%, coverage 98.9% of lines and 97.2% of branches and mutants
       26 of 30 and 19 of 20 by the main bench alone, gate-level simulation,
       equivalence, DRC and LVS.
   * - full-5, ``make signoff`` from an empty ``build/`` (commit c418b9c,
       the flow inputs of a557176)
     - Every stage ran, synthesis to sign-off, in 4 h 48 min. SIGNOFF
       PASS in both modes at SS, TT and FF, every own check passes, and the
       netlists, layouts, parasitics and sign-off figures equal full-4's.
   * - full-4, own checks
     - ECO timing, scan shift through all 8 chains, final-database check
       (53.2% utilization, SLVT 16.2%, M7 bands), four-state reset
       simulation, skew report, crossing path report and views check pass,
       and each fails on its broken input. The worst skew is 63.1 ps at the
       clk_dpd to clk_qtr crossing registers and 53.5 ps within clk_qtr, at
       SS against 80.
   * - main bench ``urmia_dpd_tb``, RTL
     - workload, tables, limits, gaps, capture, correlator,
       correlator_limits, reset_dpd and reset_host pass. Throughput is
       1,000 MS/s and latency 32 cycles (run full-4).
   * - control bench ``urmia_dpd_ctrl_tb``, RTL
     - registers, errors, reset_dpd, reset_host, reset_both, reset_sweep,
       update_race and powerup pass, from zero and from a random initial
       state at seeds 1 to 3.
   * - full-3, full-2 and full-1
     - earlier passes to GDS, with the misses that later runs closed
       (runs/full-3.rst, runs/full-2.rst, runs/full-1.rst)
   * - full-7, ``make signoff`` from an empty ``build/`` (commit 1a69db2,
       the repaired RTL)
     - Every stage ran. The sign-off command passes every check but the
       die-area goal (41,863.6 against 41,853 um\ :sup:`2`), because the
       floorplan derived a core one site wider than the frozen outline.
       Setup +26.9 ps at SS, hold +9.8 ps at FF, power 87.89 mW. The flow now
       keeps the frozen outline (commit 00b6199; runs/full-7.rst,
       runs/full-8.rst).
   * - full-9, ``make signoff`` from an empty ``build/`` (the flow inputs of
       commit 00b6199 with a comment in the functional SDC)
     - Every stage ran. The die is the frozen 204.498 x 204.660 um and the
       die-area goal is met. The sign-off command fails its clocks check
       (127 clock pins over 60 ps of slew at TT on two leaf nets that the tree
       stage's register levelling overloaded) and its rtl check (a 'tool:'
       row: registers without a partner on a netlist that equiv proves equal
       to the synthesis that rtl passed in full-7). Setup +23.1 ps at SS,
       hold +3.4 ps at FF in scan mode, power 87.81 mW; every own check
       passes (runs/full-9.rst). The tree stage now splits an overloaded leaf
       (commits d4251bd, b67be1f; runs/full-10.rst).
   * - full-11, the tree stage's fix (commit b67be1f) on full-9's placement
     - Every stage from the clock tree on ran. No leaf has more than 21 clock
       pins, and the worst clock slew at TT is 29.8 ps. The sign-off command
       passes every check (SIGNOFF PASS on its build once the rows of
       full-9's misses were removed), the rtl check included. Setup +23.0 ps
       at SS, hold +10.0 ps at FF in functional mode and +2.8 ps in scan
       mode, power 87.89 mW; every own check passes (runs/full-10.rst).
   * - full-12, the record reset on a cut readback (RTL of commit c00c4e9),
       with the flow SDC's bound on ``scan_en`` (f1224b0) and the ECO's
       scan-mode hold phase (5de0873)
     - Every stage ran in one folder, resumed at the floorplan, global route
       and the ECO's clock round as the flow changed. The routed layout
       before the scan-mode hold phase failed sign-off only on hold in scan
       mode (-11.5 ps at FF on ``hresetn`` into the AHB slave's sample flop);
       with the phase, the sign-off command gives SIGNOFF PASS on its build, and at ``--release``. Setup +26.3 ps at SS, hold +10.0
       ps at FF in functional mode and +10.0 ps in scan mode, power
       87.74 mW (runs/full-12.rst).
   * - full-13, the same commit's inputs in one ``make signoff`` from an
       empty folder (commit 3a78aec)
     - Every stage ran in one go. The final netlist and parasitics equal
       full-12's, and so does every sign-off figure. The sign-off command
       gives SIGNOFF PASS inside ``make signoff`` and at ``--release``, and every
       own check passes (runs/full-13.rst).
   * - repair bench ``urmia_dpd_repair_tb``, RTL
     - first_cycle, reset_low, corr_sum_busy, generation (16, 32, and 1, 2,
       15, 17 writes) and scan pass in runs full-7, full-9, full-11,
       full-12 and full-13, on RTL in sign-off's coverage check and on the final netlist
       by ``tests/cases/repair/run.sh`` (``make repair-gates``). Each run but
       the control of 1, 2, 15 and 17 writes fails on release 1.1's RTL.
       rst_readback (``rst_n`` at 20, 40 and 127 cycles and at 50, 80 and 95%
       of the readback) passes on the current RTL in sign-off's coverage
       check and on full-12's and full-13's final netlists, and fails on commit 251ad8b's
       RTL at 127 cycles and on full-11's final netlist.

The five surviving mutants were examined (run mutants-2). None changes what
the specification pins down at the ports, and two of them are caught by RTL
assertions, which the mutant runs leave out. The control draw's survivor in
full-12 and full-13, the command receiver's address field loading in every
cycle, changes no output port in any bench run (run lockstep-1).

The Urmia-DPD design review gives the result of each of its cases against
these runs.
