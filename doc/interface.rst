=================================
Urmia-DPD interface specification
=================================

Urmia-DPD takes complex TX samples at up to one per clk_dpd cycle, predistorts
them with a three-tap memory model whose gains are looked up by envelope and
estimated supply, and sends them to the TX DAC 32 cycles later. It also sends
the estimated supply, delayed, to the envelope modulator's DAC, captures its
output, the feedback and the supply estimate for the transceiver DSP, and
keeps the envelope delay aligned with a correlator. Software reaches it over
an AHB-Lite slave on hclk. This document gives everything that is seen at the
ports and registers. The structure behind it is explained in the Urmia-DPD
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 16 46

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk_dpd``
     - in
     - 1
     -
     - 1.0 ns
     - master clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of the clk_dpd family, active low
   * - ``tx_i``, ``tx_q``
     - in
     - 16
     - clk_dpd
     - in 400 ps
     - TX sample, two's complement
   * - ``tx_valid``
     - in
     - 1
     - clk_dpd
     - in 400 ps
     - TX sample present
   * - ``tx_ready``
     - out
     - 1
     - clk_dpd
     - out 400 ps
     - block takes a sample
   * - ``dac_i``, ``dac_q``
     - out
     - 16
     - clk_dpd
     - out 450 ps
     - predistorted sample
   * - ``dac_valid``
     - out
     - 1
     - clk_dpd
     - out 450 ps
     - DAC sample present
   * - ``env_data``
     - out
     - 12
     - clk_half
     - out 900 ps
     - delayed supply estimate, unsigned
   * - ``env_valid``
     - out
     - 1
     - clk_half
     - out 900 ps
     - envelope slot holds a sample
   * - ``env_clk``
     - out
     - 1
     -
     -
     - clk_half, forwarded
   * - ``fb_i``, ``fb_q``
     - in
     - 16
     - clk_dpd
     - in 500 ps
     - feedback sample from the observation receiver
   * - ``fb_valid``
     - in
     - 1
     - clk_dpd
     - in 500 ps
     - registered and not used
   * - ``hclk``
     - in
     - 1
     -
     - 5.0 ns or longer
     - AHB-Lite clock, asynchronous to clk_dpd
   * - ``hresetn``
     - in
     - 1
     - hclk
     -
     - reset of the hclk side, active low, asserted asynchronously and
       released synchronously to hclk, as in AHB-Lite
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - hclk
     - in 2.5 ns
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - in 2.5 ns
     - AHB-Lite byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - in 2.5 ns
     - AHB-Lite
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - hclk
     - in 2.5 ns
     - AHB-Lite
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - in 2.5 ns
     - AHB-Lite, ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - in 2.5 ns
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - out 2.5 ns
     - AHB-Lite
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - hclk
     - out 2.5 ns
     - AHB-Lite
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 bypasses the clock dividers and reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - clk_dpd
     - 20%
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk_dpd
     - 20%
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_dpd
     - 20%
     - scan chain outputs, 0 while ``scan_en`` is low

An input budget is the delay after the clock edge at which the input settles
at the pin, and an output budget is the time before the next edge that the
receiver needs. For example, ``dac_*`` must settle within 1,000 - 450 = 550
ps of the clk_dpd edge, less the 30 ps setup uncertainty. The ``env_*``
budget counts from clk_half as it leaves on ``env_clk``. The test ports are
budgeted at 20% of the period in functional mode, and in scan mode (10 ns
clocks) every port has 2.0 ns each way. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 10 fF.

The TX port and ``clk_dpd`` and ``rst_n`` are on the west edge, the DAC and
envelope ports on the east, the feedback and test ports on the south, and the
AHB-Lite port with ``hclk`` and ``hresetn`` on the north.


Cycles, slots and phases
========================

A clk_dpd cycle runs from one rising edge to the next. A sample is accepted in
cycle *c* when ``tx_valid`` and ``tx_ready`` are both high in that cycle.

The block divides clk_dpd by 2 (clk_half) and by 4 (clk_qtr), and every
divided rising edge coincides with a clk_dpd rising edge. A slot is the two
clk_dpd cycles that begin at a clk_half rising edge. The phase of a cycle is
its position in the clk_qtr period, 0 to 3, with phase 0 beginning at a
clk_qtr rising edge, so slots begin in phase 0 and phase 2.

After every reset of the clk_dpd family, the first cycle in which
``tx_ready`` is high is a phase-0 cycle, and ``tx_ready`` stays high until the
next reset. If that cycle is *f*, slot *m* consists of cycles *f* + 2\ *m*
and *f* + 2\ *m* + 1. For example, with *f* = 1,000, samples accepted in
cycles 1,002 and 1,003 share a slot, but samples in 1,001 and 1,002 do not.
Slots are numbered at the TX port, empty or not, and *c*\ :sub:`k` is the
first cycle of slot *k*.

``env_clk`` is clk_half. It rises at the start of every slot and is high for
the first half of the slot's first cycle (0.5 ns). In scan mode it is
clk_dpd.


Sample interfaces
=================

TX input
--------

``tx_valid`` may rise and fall in any cycle, and gaps of any length are
allowed. Outside reset the block takes every sample offered, so the source
never needs to hold a sample. While ``tx_ready`` is low no sample is taken and
``tx_i``, ``tx_q`` and ``tx_valid`` are ignored.

DAC output
----------

A sample accepted in cycle *c* is on ``dac_i`` and ``dac_q`` in cycle *c* +
32 with ``dac_valid`` high. In every other cycle ``dac_valid`` is low and
``dac_i`` and ``dac_q`` are 0.

Envelope output
---------------

``env_data`` and ``env_valid`` change only at rising edges of ``env_clk``.
Let *s*\ :sub:`k` be the supply estimate of slot *k* (section Function), with
*v*\ :sub:`k` = 1 if slot *k* holds an accepted sample. Slots before the
first one after a reset count as *s* = 0, *v* = 0. With ``ENV_DELAY`` = *d*,
split into *d*\ :sub:`int` (bits 10:6) and *d*\ :sub:`frac` (bits 5:0), the
slot that begins at cycle *c*\ :sub:`m` + 24 carries::

   x0        = s[m - d_int]
   x1        = s[m - d_int - 1]
   env_data  = x0 + (((x1 - x0) * d_frac) >>> 6)
   env_valid = v[m - d_int]

With *d* = 0 the estimate of slot *k* is on ``env_data`` from cycle
*c*\ :sub:`k` + 24, 4 slots before the slot's first sample reaches ``dac_*``,
and *d* = 4 puts the two in the same cycle.

Feedback input
--------------

``fb_i`` and ``fb_q`` are sampled in every clk_dpd cycle and are used only by
the feedback capture. ``fb_valid`` is registered and recorded nowhere.


Function
========

In the equations below ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), ``sat16`` clamps to -32,768 to 32,767, and ``clamp(x, 0,
4095)`` clamps to that range.

Data path
---------

For every accepted sample *n*, with tap history counted in accepted samples
(zero after a reset of the clk_dpd family)::

   P[n]  = I[n]*I[n] + Q[n]*Q[n]                  32 bits unsigned
   b[n]  = min(31, P[n] >> 26)
   r     = s[11:8]          f = s[7:0], forced to 0 when r = 15
   g     = g_r + (((g_(r+1) - g_r) * f) >>> 8)    for I and Q separately
   pI_k  = I[n-k]*gI_k - Q[n-k]*gQ_k
   pQ_k  = I[n-k]*gQ_k + Q[n-k]*gI_k
   dac_i = sat16((pI_0 + ... + pI_(TAPS-1) + 2^13) >>> 14)
   dac_q = sat16((pQ_0 + ... + pQ_(TAPS-1) + 2^13) >>> 14)

Here *s* is the supply estimate of sample *n*'s slot, and tap *k* takes its
gain from its live table at bin *b*\ [*n* - *k*] and rows *r* and *r* + 1.
``TAPS`` is 3. A table word holds the gain's I in bits 15:0 and Q in bits
31:16, each signed Q2.14 (unity is 0x4000). The tables are SRAM and hold no
defined value until written.

Supply path
-----------

The samples accepted in one slot form a pair. A slot with one accepted sample
is a pair of one, and a slot with none is empty. For every non-empty slot,
numbered *m* among the non-empty slots::

   D    = larger P of the pair
   i    = min(63, D >> 25)
   t    = (D >> 17) & 255, forced to 0 when i = 63
   u[m] = T[i] + (((T[i+1] - T[i]) * t) >>> 8)
   sum  = c0*u[m] + c1*u[m-1] + c2*u[m-2] + c3*u[m-3]
   s    = clamp((sum + 2^13) >>> 14, 0, 4095)

*T* is ``DETROUGH``, *c0* to *c3* are ``FIR_COEF0`` to ``FIR_COEF3``, and
*u* is 0 before the first non-empty slot after a reset. An empty slot does
not advance *u* and keeps the estimate of the slot before it, so every slot,
empty or not, has an estimate *s*\ :sub:`k`. Both samples of a pair use the
estimate of their slot.


Registers
=========

Every access is a 32-bit word at a word-aligned address. Bits not listed read
as 0 and are ignored on write. The reset values of the record apply after
``hresetn`` when the clk_dpd family is in reset or not configured, and
otherwise the record is read back (section Resets). STATUS and CORR_SUM are
cleared by ``rst_n``, except STATUS bit 6, which ``hresetn`` clears.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 42 16

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ID
     - RO
     - 31:0 0x55445044
     -
   * - 0x0004
     - CTRL
     - RW
     - 0 corr_enable, 1 update_enable
     - 0
   * - 0x0008
     - TABLE_SELECT
     - RW
     - 0 live copy of every table
     - 0
   * - 0x000C
     - ENV_DELAY
     - RW
     - 10:6 integer slots, 5:0 fraction in 1/64 slot
     - 0
   * - 0x0010
     - LOOP_DELAY
     - RW
     - 7:0 observation loop delay in clk_dpd cycles
     - 0
   * - 0x0014
     - CORR_FLOOR
     - RW
     - 31:0 correlator floor in units of 2\ :sup:`16`
     - 0
   * - 0x0018
     - CAPTURE
     - WO
     - 0 write 1 to start a capture, reads as 0
     -
   * - 0x001C
     - STATUS
     - RO
     - see below
     - 0
   * - 0x0020 to 0x002C
     - FIR_COEF0 to 3
     - RW
     - 15:0 signed Q2.14
     - 0x4000, 0, 0, 0
   * - 0x0040 to 0x007C
     - CORR_SUM
     - RO
     - lag *l* at 0x40 + 8 (*l* + 4): bits 31:0 of the sum, then bits 47:32
       sign-extended
     - 0
   * - 0x0100 to 0x01FC
     - DETROUGH[0 to 63]
     - RW
     - 11:0 entry
     - entry *i* = 64 *i*
   * - 0x2000 + 0x800 *t* + 4 (32 *r* + *b*)
     - TABLE
     - RW
     - tap *t*, row *r*, bin *b* of the shadow copy, {Q, I}
     -
   * - 0x4000 + 4 *n*
     - OUT_CAPTURE[*n*]
     - RO
     - *n* = 0 to 1,023, {Q, I}
     -
   * - 0x5000 + 4 *n*
     - FB_CAPTURE[*n*]
     - RO
     - *n* = 0 to 1,023, {Q, I}
     -
   * - 0x6000 + 4 *i*
     - SUPPLY_CAPTURE[*i*]
     - RO
     - *i* = 0 to 1,023, 11:0
     -

The TABLE window of tap *t* exists for *t* < ``TAPS`` (0x2000 to 0x37FC with
three taps). Every other address is unmapped.

CTRL, TABLE_SELECT, ENV_DELAY, LOOP_DELAY, CORR_FLOOR, FIR_COEF0 to 3 and
DETROUGH form the record, the copy of record of the configuration. The
record is kept on hclk, and the clk_dpd family holds a copy that follows it.
With ENV_DELAY the record keeps a generation, which software cannot see. It
increments on every write of ENV_DELAY and on every correlator update
applied to it.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Name
     - Meaning
   * - 0
     - capture_busy
     - a capture is running
   * - 1
     - correlator_busy
     - a correlator pass is running
   * - 2
     - capture_done
     - set when a capture ends, cleared by the next start
   * - 3
     - update_sent
     - the last pass sent an update
   * - 4
     - update_skipped
     - the last pass failed the floor or peak test
   * - 5
     - update_saturated
     - the last pass's new delay had to be saturated
   * - 6
     - update_dropped
     - an update arrived with an old generation, cleared when STATUS is read
   * - 7
     - ready
     - the clk_dpd family is out of reset and configured
   * - 10:8
     - peak
     - *p* + 4 of the last pass
   * - 11
     - output_clipped
     - reads 0 in this release (section Output clipping flag)

Bit 6 is kept on hclk and the others on the clk_dpd side. While the clk_dpd
family is not ready, STATUS reads as bit 6 alone (ready is 0). When a pass
follows a capture, correlator_busy rises in the same cycle as capture_busy
falls, so the two are never both clear between a capture and its pass.
Bits 3, 4, 5 and 10:8 keep the previous pass's values until the last clk_qtr
period of a running pass, in which they take its own, one period before
correlator_busy clears.

Output clipping flag
--------------------

This flag is not in this release. It is a change planned for release 1.2,
which has been deferred, and this section describes it as planned. Bit 11
tells the DSP whether the last output capture holds a clamped sample, which a
full-scale value alone cannot show, because ``sat16`` of a sum that exactly
reaches 32,767 or -32,768 leaves it unchanged. A sample is clamped when the
rounded sum of the datapath equation above lies outside -32,768 to 32,767 for
I, for Q or for both. A cycle without a valid sample puts zeros on ``dac_*``
and is never clamped.

The bit covers exactly the 1,024 samples of OUT_CAPTURE, those on ``dac_*``
in cycles *t*\ :sub:`0` + 8 to *t*\ :sub:`0` + 1,031. A clamped sample in
cycle *t*\ :sub:`0` + 7 or *t*\ :sub:`0` + 1,032, or while no capture
runs, never sets it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bit 11
   * - ``rst_n``
     - cleared, with the rest of STATUS
   * - capture start (the CAPTURE write of 1 that is accepted)
     - cleared in the clk_qtr cycle in which capture_busy rises
   * - clamped sample in a recorded cycle
     - set, and kept until the next start or ``rst_n``. A STATUS read
       whose address phase begins more than 8 clk_dpd cycles after the
       sample's cycle returns it
   * - capture end
     - unchanged, and final from then on

The bit is valid once STATUS.capture_done is set. While the capture runs it
may already read 1, but only from samples that it has recorded. A test can
find *t*\ :sub:`0` from OUT_CAPTURE[0], which holds the sample of cycle
*t*\ :sub:`0` + 8. Like the captured samples, the bit is undefined after a
capture whose samples were computed from table entries never written since
power-up. Where events meet:

* A clamped sample in the first recorded cycle, *t*\ :sub:`0` + 8, sets the
  bit, and one in *t*\ :sub:`0` + 7 does not.
* A clamped sample in the last recorded cycle, *t*\ :sub:`0` + 1,031, sets
  the bit, and one in *t*\ :sub:`0` + 1,032 does not.
* A capture start while the bit is set clears it. A STATUS read that shows
  the new capture's capture_busy shows bit 11 as 0 until a clamped sample of
  that capture is recorded.
* ``rst_n`` alone in mid-capture ends the capture and clears the bit. The
  bit reads 0 while the clk_dpd family replays its configuration and stays
  0 until a later capture records a clamped sample. ``hresetn`` alone
  leaves the bit as it was.
* A STATUS read in the cycle in which the capture ends returns the final
  bit, whether it still shows capture_busy or already shows capture_done,
  because the last output sample is recorded about 1,000 cycles before the
  capture ends.
* A CAPTURE write of 1 that gets ERROR, while a capture or pass runs, does
  not start a capture and leaves the bit as it was.


Bus behaviour
=============

The slave follows AHB-Lite with 32-bit data. ``ahb_htrans`` IDLE and BUSY get
OKAY without wait states. Every beat of a burst is treated as a single
access, and ``ahb_hburst`` and ``ahb_hprot`` are ignored. A wait state drives
``ahb_hreadyout`` low with ``ahb_hresp`` OKAY. ERROR takes two cycles, the
first with ``ahb_hreadyout`` low and the second with it high, ``ahb_hresp``
high in both. ``ahb_hrdata`` is defined only in the last cycle of an OKAY
read. Every transfer that is not IDLE or BUSY takes at least two wait states.

The block is ready when the clk_dpd family is out of reset and configured
(STATUS.ready). It is in replay after a reset of the clk_dpd family and in
readback after a reset of the hclk side alone (section Resets). Accesses that
cross to the clk_dpd side wait a number of cycles that depends on the phase
between hclk and clk_dpd, so a testbench must not count on a fixed number.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Access
     - Ready
     - Not ready
   * - read of ID or a record register
     - OKAY after two wait states, the record
     - OKAY, the record
   * - write of a record register
     - record updated at once, waits until the clk_dpd family has it, OKAY
     - OKAY, record updated only
   * - STATUS read
     - waits, OKAY
     - OKAY, bit 6 alone
   * - CAPTURE write of 1
     - waits, OKAY, or ERROR while a capture or pass runs
     - ERROR
   * - CAPTURE write of 0, CAPTURE read
     - OKAY, no effect, reads 0
     - OKAY, no effect, reads 0
   * - TABLE read or write
     - waits, OKAY
     - ERROR
   * - capture window read
     - waits, OKAY, or ERROR while a capture or pass runs
     - ERROR
   * - CORR_SUM read
     - waits, OKAY, or ERROR while a pass runs
     - ERROR

Every access during replay or readback waits until it ends and then gets the
response above. Whatever the state, these get ERROR:

* any access with ``ahb_hsize`` other than word or ``ahb_haddr[1:0]`` other
  than 0, so sub-word and misaligned writes never reach a table
* an unmapped address, including a TABLE window for *t* >= ``TAPS``
* a write to ID, STATUS, CORR_SUM or a capture window


Tables
======

Each tap's table has an active and a shadow copy. ``TABLE_SELECT`` names the
live copy of every table at once, and TABLE reads and writes address the
other copy, 1 - ``TABLE_SELECT``. Software loads new gains into the shadow
copy and then writes ``TABLE_SELECT`` to swap. After power-up copy 0 is live
and unwritten, so software loads copy 1 and selects it first. Until then
``dac_i`` and ``dac_q`` are unknown in a four-state simulation, while every
control output is defined once the resets have ended.

A change of ``TABLE_SELECT`` moves every tap to the other copy on the same
sample. Every sample uses one copy for all its taps and both rows. Samples
accepted more than 20 cycles before the write's address phase use the old
copy, and samples accepted after the write's OKAY use the new one. Between
those two, which sample is the first on the new copy is free.

A TABLE access after a ``TABLE_SELECT`` write, however soon, addresses the
copy that is shadow under the new select. It waits until every tile has
swapped, so it can never land in the copy that has just become live. Accesses
complete in bus order, so a ``TABLE_SELECT`` write never overtakes a TABLE
access before it.


Captures
========

A write of 1 to CAPTURE starts a capture. The clk_dpd side takes the command
before the write's OKAY and then waits for the next phase-0 cycle,
*t*\ :sub:`0`, which comes no later than 8 cycles after the OKAY. With L =
``LOOP_DELAY`` and ``ENV_DELAY`` and its generation as they stand at the
start:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Window
     - Entry
   * - OUT_CAPTURE[*n*]
     - {``dac_q``, ``dac_i``} in cycle *t*\ :sub:`0` + 8 + *n*
   * - FB_CAPTURE[*n*]
     - {``fb_q``, ``fb_i``} in cycle *t*\ :sub:`0` + 8 + *n* + L
   * - SUPPLY_CAPTURE[*i*]
     - the supply estimate *s*\ :sub:`k` of the slot whose first cycle is on
       ``dac_*`` in cycle *t*\ :sub:`0` + 2 *i*, that is *c*\ :sub:`k` =
       *t*\ :sub:`0` + 2 *i* - 32

Every cycle is recorded, valid or not, so an empty slot gives two zero samples
in the output capture and its held estimate in the supply capture. Supply
entry *i* + 4 belongs to output samples 2 *i* and 2 *i* + 1. ``LOOP_DELAY`` is
taken at the start, so a write during a capture applies to the next one.

The capture is busy (STATUS.capture_busy) from the start until the last entry
of all three is written, which follows the supply entry of cycle
*t*\ :sub:`0` + 2,046, and capture_busy is clear from cycle
*t*\ :sub:`0` + 2,056. A capture read gets ERROR from the start of a capture
until STATUS.capture_busy clears, and during a correlator pass. The macros are
not reset, so a capture read returns the last capture's data, or undefined
data if there has been none since power-up or the last one was abandoned by
``rst_n``.


Correlator and envelope delay
=============================

Pass
----

If ``CTRL.corr_enable`` is 1 when a capture ends, a correlator pass runs
(STATUS.correlator_busy). A pass holds correlator_busy for at most 542
clk_qtr periods (2,168 clk_dpd cycles). With OUT, FB and SUP the three
captures::

   P16(x) = (xI*xI + xQ*xQ) >> 16
   e[j]   = sat16(P16(FB[2j]) - P16(OUT[2j]))                 j = 0 .. 511
   C(l)   = sum over j = 0 .. 511 of SUP[j+4-l] * e[j]         l = -4 .. 3

SUP is taken as unsigned and each *C* is a 48-bit signed sum, readable in
CORR_SUM after the pass. The peak *p* is the lag with the largest *C*, the
lowest such lag if several are equal.

Update
------

The pass makes an update only if *C*\ (*p*) > ``CORR_FLOOR`` x 2\ :sup:`16`
(a signed compare against a floor that is never negative) and *C*\ (*p*) is
strictly larger than *C*\ (*p* - 1) and *C*\ (*p* + 1) where those lags
exist. Otherwise it sets STATUS.update_skipped and leaves the delay as it is.

For *p* from -3 to +2 the fraction is::

   num    = C(p-1) - C(p+1)
   den    = 2 * (2*C(p) - C(p-1) - C(p+1))
   q      = min(32, floor(64 * |num| / den))
   frac64 = -q if num > 0, +q if num < 0, 0 if num = 0

For *p* = -4 and *p* = +3, frac64 = 0. The new delay in 1/64 slot is::

   n64 = d64 - (64*p + frac64)

where d64 is ``ENV_DELAY`` at the start of the capture. If n64 lies outside 0
to 2,047 it is saturated to that range and STATUS.update_saturated is set. If
``CTRL.update_enable`` is 1 at the end of the pass, n64 is sent to the record
with the generation taken at the start of the capture, and
STATUS.update_sent is set. ``CORR_FLOOR`` and ``CTRL.update_enable`` are read
at the end of the pass.

When an update reaches the hclk side, it is applied only if its generation
equals the record's. Then ``ENV_DELAY`` takes the new value, the generation
increments, and the new value is sent to the clk_dpd family before any later
access crosses. Otherwise the update is dropped and STATUS.update_dropped is
set. A software write of ``ENV_DELAY`` made after a capture started therefore
always wins over that capture's update.

The generation has 10 bits and cannot wrap between a capture's start and its
update's check. The capture and its pass last at most 514 + 542 = 1,056
clk_qtr periods (4,224 ns), and the update then waits for at most the one
command already on the channel. While an update is outstanding, every change
of ``ENV_DELAY`` is a command on the channel, and the four-phase handshake
keeps two commands at least 6 clk_qtr and 6 hclk periods apart (54 ns with
hclk at 5.0 ns), so at most about 80 changes fit in that window against 1,024
generations.

A read of ``ENV_DELAY`` returns the record, which after an applied update is
the new value. The clk_dpd family changes its delay only when the record
sends it a value, and uses that value from the next slot on.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``TABLE_SELECT`` write, then a TABLE access
     - the access reaches the copy that is shadow under the new select, after
       wait states
   * - TABLE write and the live copy
     - a TABLE write never reaches a live copy
   * - correlator update and a software write of ``ENV_DELAY`` made after the
       capture started
     - the record and the delay in use end at the software value. The update
       is dropped with STATUS.update_dropped set, or, if the hclk side took
       the update first, applied and then overwritten. Which comes first is
       free
   * - software write of ``ENV_DELAY`` before the capture's start (OKAY
       before the CAPTURE write begins)
     - the pass starts from the written value, and its update carries the
       new generation
   * - applied update, then a CAPTURE write
     - the new capture starts from the updated delay and generation
   * - CAPTURE write while the previous pass's update is on its way to the
       record
     - the capture starts from the delay and generation before the update or
       after it, which is free. If before, its own update is dropped with
       STATUS.update_dropped set
   * - STATUS read and a dropped update in the same cycle
     - the read returns the old bit 6, and the new drop stays set for the
       next read
   * - CAPTURE write of 1 while a capture or pass runs
     - ERROR, the running capture or pass is not disturbed
   * - capture read during a capture or pass
     - ERROR
   * - CORR_SUM read during a pass
     - ERROR
   * - write of ``DETROUGH``, ``FIR_COEF`` or ``ENV_DELAY`` while traffic
       runs
     - the clk_dpd family takes the new value at one clock edge, so each slot
       uses either the old or the new value, and every slot *k* whose first
       cycle *c*\ :sub:`k` follows the write's OKAY uses the new value,
       ``ENV_DELAY`` in the envelope output slot that begins at
       *c*\ :sub:`k` + 24
   * - ``LOOP_DELAY``, ``ENV_DELAY`` written during a capture
     - the capture and its pass keep the values taken at the start
   * - any access during replay or readback
     - waits until it ends
   * - access waiting on the crossing when the hclk side sees the clk_dpd
       family enter reset
     - ERROR. For a record write the record keeps the new value and the
       replay delivers it. A TABLE write may or may not have been made
   * - access to the clk_dpd side while it is in reset
     - ERROR, or the record for a record register, as in the table of
       section Bus behaviour
   * - access to the hclk side while ``hresetn`` is low
     - not taken (``ahb_hreadyout`` high, OKAY) from the first hclk edge
       after ``hresetn`` falls
   * - access from the first cycle after ``hresetn`` rises
     - taken and held in wait states until the hclk side is out of reset and
       the readback has ended, then completed as in service (section Resets)
   * - sub-word or misaligned access
     - ERROR


Resets
======

``rst_n`` resets the clk_dpd family and ``hresetn`` the hclk side. Each may be
asserted at any time, asynchronously. ``rst_n`` may also be released at any
time, while ``hresetn`` is released as AHB-Lite requires: it rises after an
hclk rising edge, in time for the next one. Each is released internally
through a synchronizer. The clocks must run during a reset. No port takes a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 16 clk_dpd cycles and at least 3 hclk cycles
   * - ``hresetn``
     - 4 hclk cycles

Reset of the clk_dpd family alone
---------------------------------

Within 4 clk_dpd cycles after ``rst_n`` falls, ``tx_ready`` and ``dac_valid``
are low and ``dac_i`` and ``dac_q`` are 0. Samples accepted before that never
reach the DAC. ``env_clk`` stops low in the same time, and ``env_data`` and
``env_valid`` hold. After ``rst_n`` rises, ``env_clk`` gives 5 pulses in
reset, from the first of which ``env_valid`` is low and ``env_data`` is 0,
and then runs on.

The reset clears the sample and tap history, the supply model, the envelope
line, the capture and correlator state, the clk_dpd side's STATUS bits and
CORR_SUM. A capture or pass that was running is abandoned. The tables keep
their contents, and a TABLE write cut short by the reset may or may not have
been made.

The hclk side learns of the reset within the minimum length of ``rst_n``. An
access then waiting on the crossing gets ERROR, and accesses are answered as
for a block that is not ready (section Bus behaviour). The record does not
change.

The clk_dpd family leaves reset at the 16th clk_dpd edge after ``rst_n`` rises
(the 17th if its synchronizer resolves late). The hclk side then replays the
record, ``TABLE_SELECT`` first, then every other record register, and every
AHB access waits until the replay ends. The same table copy is live as before,
and ``ENV_DELAY`` keeps its aligned value. When the replay ends, STATUS.ready
is 1 and ``tx_ready`` rises in a phase-0 cycle.

Reset of the hclk side alone
----------------------------

From the first hclk edge after ``hresetn`` falls (the second, if the fall
comes within that edge's setup time) until it rises, ``ahb_hreadyout`` is
high, ``ahb_hresp`` is OKAY and no transfer is taken. Traffic continues
unchanged: samples, DAC and envelope outputs, captures and correlator passes
run on, and the tables and the clk_dpd side's configuration stay as they are.

The hclk side leaves its own reset a few hclk cycles after ``hresetn``
rises, because the pin passes a synchronizer and two more flops. A transfer
whose address phase comes in that gap, even in the first cycle after
``hresetn`` rises, is taken and held in wait states, and it completes as in
service once the hclk side is out of reset and the readback below has ended.

Out of reset, if the clk_dpd family is configured, the hclk side reads the
record back from it before any access completes. ``TABLE_SELECT``,
``ENV_DELAY`` and its generation are read back with the rest, so reads return
the values in use. Accesses wait during the readback. A transfer cut short by
``hresetn`` may or may not have reached the clk_dpd side, and the readback
shows the outcome. A cut ``CAPTURE`` write of 1 starts a capture or not, and
if it does, *t*\ :sub:`0` comes no later than 3 hclk cycles plus 28 clk_dpd
cycles after ``hresetn`` falls. STATUS.update_dropped is cleared. A correlator
update that is waiting is taken after the readback and is applied if its
generation matches. An update is lost only if ``hresetn`` falls within 60
hclk cycles after correlator_busy clears. The record read back then holds the
delay in use.

If the clk_dpd family is in reset or not yet configured, the record is
replayed when the family is ready.

Both resets
-----------

When both sides are in reset at the same time, or ``rst_n`` falls before a
readback has finished, the record returns to its reset values and is
replayed when the clk_dpd family is ready.

At power-up both resets must be asserted for at least their minimum lengths
with both clocks running. The hclk side ignores the clk_dpd side's
acknowledge and update request while it sees the family in reset and for 4
hclk cycles after it sees the family leave reset, so a level left at random
by power-up never reaches the record.
