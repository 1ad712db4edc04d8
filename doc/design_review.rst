=======================
Urmia-DPD design review
=======================

Before design work the plan was reviewed by reading it against the
requirements, working concrete cases through it. One pass each looked at
ordinary operation, at limits, errors and mode changes, and at the budgets
(R1 to R13, S1 and S2). Later changes to the architecture are listed with the
case that led to each (A1 to A4), and a second review of the revised plan
found B1 to B6. Every fix below is in the Urmia-DPD specification and the
Urmia-DPD interface specification.

A finding is high when normal operation gives a wrong result or misses a
target, medium when a corner case or a budget fails, and low when only a
misuse or a rare sequence is affected. The benches are ``urmia_dpd_tb`` (main)
and ``urmia_dpd_ctrl_tb`` (control), each run with ``+test=NAME``, and
``tests/cases/xcheck`` is the four-state reset simulation.

The simulation results below are from runs on the current RTL with
``TAPS`` = 3, in which the DAC sum is added over two stages. Both benches ran
in RTL simulation, and the control bench ran both from zero and from a random
initial state at seeds 1 to 3. The four-state reset simulation ran in Icarus
Verilog. Timing results name their run. Runs full-1 to full-6 went from a
clean checkout through GDS and sign-off, where gate-level simulation of the
routed netlist also ran every case of the main bench. Full-4 reused full-3's
stages up to the final database, and full-5 built every stage again from an
empty folder with the same result, as their records explain. Full-6 built
release 1.1 from an empty folder. The faults found in
implementation and closure are listed last (C1 to C10), each with the run that
showed it.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 21 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Loop delay 40 cycles, envelope delay correct at 6. The correlator
       matched the captured estimate against the feedback, so it measured the
       loop delay, which the envelope delay never moves. The peak sat near 25
       and the update walked the delay to the end of its range.
     - high
     - The feedback capture is offset by the loop delay, and the supply
       capture is correlated with the gain error between feedback and
       output, which moves with the real supply.
     - ``urmia_dpd_tb`` correlator, a PA and modulator model with a loop delay
       of 40 cycles and a known supply lag. The delay converges from 3 slots
       late, from 3 and 4 slots early and from fractional starts, and holds
       when right
     - passes
   * - R2
     - Two samples share a clk_half slot. Taken one cycle after the clk_half
       edge, a 2-cycle exception would hide up to 1 ns of violation. Taken
       two cycles after, the first sample reads the previous pair's
       estimate.
     - medium
     - The estimate enters clk_dpd at the first edge after its clk_half edge
       as a single-cycle path, held for both samples, with no exception.
     - ``urmia_dpd_tb`` workload, bit-exact for both samples of every pair,
       and a timing report listing the path as single-cycle at SS and FF
     - passes. The workload passes, and the SDC sets no exception on the
       path. On the extracted layout of run full-1 (``make path-report``) the
       path from ``u_supply.supply_est`` to ``u_datapath.supply`` is timed
       against the next clk_dpd edge, 1,000 ps, with 712.3 ps of setup slack
       at SS and 839.9 ps at FF, and hold slack of 69.0 ps at SS and 21.2 ps
       at FF
   * - R3
     - The correlator moves the delay from 10.0 to 12.25 on clk_qtr, software
       then reads 10.0 on hclk, and a later software write overwrites the
       update.
     - medium
     - One record of the delay on hclk, written back by the correlator. A
       software write made after the capture started wins.
     - ``urmia_dpd_tb`` correlator reads the delay after an update, and
       ``urmia_dpd_ctrl_tb`` update_race writes it while an update is in
       flight
     - passes
   * - R4
     - 7.5 dB PAPR signal with the supply at half scale. Full-width products
       over 512 terms reach about 2\ :sup:`51` and overflow the 48-bit sums.
     - medium
     - Operands cut to 16 bits, so a sum stays below 2\ :sup:`37`.
     - ``urmia_dpd_tb`` correlator_limits at full-scale feedback and supply,
       all eight sums against the model and the largest above 2\ :sup:`35`
     - passes
   * - R5
     - Software reads the feedback capture as soon as the capture ends, while
       the correlator reads the same single-port macro.
     - low
     - The capture unit and then the correlator own the capture macros. A
       capture read gets ERROR from the start of a capture until
       STATUS.capture_busy clears, and during a correlator pass, which
       STATUS shows.
     - ``urmia_dpd_ctrl_tb`` errors, capture reads during a capture and during
       a pass, and ``urmia_dpd_tb`` correlator_limits, a capture read during a
       pass
     - passes
   * - R6
     - ``rst_n`` in mid-traffic with a shadow write on the bus, and at
       power-up. With the divider cleared, clk_half and clk_qtr get no edge
       in reset, and the tiles write the stale request after release.
     - high
     - A sequencer holds the divider cleared, runs it 8 cycles with all
       resets asserted and releases all three domains in a phase-3 cycle.
     - ``urmia_dpd_ctrl_tb`` reset_dpd (mid-traffic, and with a shadow write
       in flight), reset_sweep and powerup, and ``tests/cases/xcheck``
     - passes. The four-state simulation also fails, as it must, on a copy
       with the data path's reset removed
   * - R7
     - An idle capture gives eight equal sums, and a misalignment of 5 slots
       puts the peak at the edge of the window, where the fit reads a lag
       that was never computed.
     - high
     - Update only above a floor and at a strict peak, fraction only at the
       inner lags and under half a slot, and a status bit for a skipped
       update.
     - ``urmia_dpd_tb`` correlator with an idle capture and with a
       misalignment of 5 slots
     - passes
   * - R8
     - ``hresetn`` alone 1 ns after a shadow write's request rises, and
       ``rst_n`` alone while a capture word's acknowledge is up. The clk_qtr
       side takes cleared address and data, or hclk returns OKAY with a
       cleared word.
     - medium
     - Only the request and acknowledge levels and the state machines of a
       crossing are reset. Its fields have no reset, and the interface
       specification gives the outcomes.
     - ``urmia_dpd_ctrl_tb`` reset_sweep (each reset alone at offsets across a
       register write, a shadow write and a delay update), reset_dpd and
       reset_host
     - partly. These runs pass, but no run has a read of a table or capture
       word in flight at a reset, so the read data returned while the
       acknowledge is up (the second case) is not exercised
   * - R9
     - Coefficients (1.25, -0.25, 0, 0) on a step from 1,000 to 4,095 give
       4,869, which wraps to 773 (row 3).
     - medium
     - The model's output is saturated to 0 to 4,095.
     - ``urmia_dpd_tb`` limits, overshoot and undershoot on full-scale steps
     - passes
   * - R10
     - I = Q = 32,767 reads detrough entry 63 with a fraction of 255/256 and
       interpolates toward entry 0. I = Q = -32,768 gives 2\ :sup:`31`. A
       delay of 31 32/64 needs a 33rd position.
     - medium
     - 32-bit squared envelope, saturating bin and index, fraction zero at
       entry 63, and a delay line of 33 positions.
     - ``urmia_dpd_tb`` limits with full-scale and most-negative samples and
       the largest delay
     - passes
   * - R11
     - The divider register and bypass mux take 116 to 170 ps at SS and a
       tree of this size 260 to 300 ps, so a matching delay on clk_dpd puts
       it at 376 to 470 ps against 350 ps.
     - high
     - No delay on clk_dpd. The divided trees are built shallower, with the
       root and the dividers just south of the band at mid-width.
     - clock-tree reports at SS and FF after clock tree synthesis and after
       routing, insertion and crossing-register skew
     - passes. On the extracted layout of run full-2 (``make clock-report``)
       clk_dpd reaches 288.5 ps, clk_half 272.3 ps and clk_qtr 322.9 ps at
       SS, skew is at most 74.4 ps in a domain and 76.3 ps at the crossing
       registers, and every target is also met at FF. After the tree, with
       placement parasitics, clk_dpd reached 342.1 ps at SS. Run full-1,
       with the earlier tree, missed skew at SS
   * - R12
     - With 2 um halos a 16 um tap channel leaves 12 um rows, which get no
       well taps, and a tap's 1,000 to 1,150 um\ :sup:`2` of cells exceeds
       the channel's 1,008 um\ :sup:`2`.
     - high
     - 26 um tap channels and a 20 um capture channel, a band of 181.6 um in
       a 186 um core, and a four-tap floorplan of about 180 x 195 um.
     - first placement (runs place-1 and place-2), utilization per channel and
       the tap check, with the layout picture
     - passes. In run full-1 the tap channels are 30.0 um wide and 53.1 to
       56.8% full, the capture channel 24.0 um and 30.9% full (placement
       report), sign-off's placement check passes the taps on the routed
       layout, and runs/full-1.rst has the layout picture
   * - R13
     - With ``scan_en`` held at 1, static timing passes no edge through a
       clock gate, so the correlator, packers, loader and register record
       become unconstrained endpoints in scan mode.
     - medium
     - The scan SDC leaves ``scan_en`` free with the scan port budget and
       holds only ``test_mode``.
     - unconstrained-endpoint check of the CI flow, and ``signoff run
       --early`` in scan mode
     - passes on the globally placed database with ideal clocks, in both modes
       at SS and FF, and sign-off's constrained check passes on the routed
       layout of runs full-1 and full-2. In full-2 setup is met in scan mode
       at SS and FF, after full-1 had failed it for another reason, an
       unbuffered ``scan_en`` net
   * - S1
     - A sub-word write to a table window writes the other byte lanes too,
       because the macros have no write mask.
     - low
     - Every access that is not a whole aligned word gets ERROR.
     - ``urmia_dpd_ctrl_tb`` registers, byte and halfword writes to a table
       word and every other size and misaligned address
     - passes
   * - S2
     - A reset of the clk_dpd family replays the software value of the
       envelope delay over the aligned one.
     - low
     - The record on hclk holds every applied update (R3), so the replay
       keeps the aligned value.
     - ``urmia_dpd_ctrl_tb`` update_race, ``rst_n`` after an update has
       landed, and reset_host, ``rst_n`` after a readback
     - passes
   * - A1
     - With divider flip-flops, clk_half changes in the same simulation step
       as the clk_dpd data it captures, so zero-delay RTL and netlist
       simulation take the new value at every crossing and disagree with
       static timing. The divider stage also costs 116 to 170 ps of the
       420 ps budget.
     - high
     - clk_half and clk_qtr are clock gates on clk_dpd, enabled from a 2-bit
       phase counter. The gate's test enable is the bypass.
     - ``urmia_dpd_tb`` workload on RTL and netlist, and the clock-tree
       reports
     - passes. In runs full-5 and full-6 sign-off's gate-level simulation
       ran the workload and the eight other cases of ``urmia_dpd_tb`` on the
       synthesized and on the routed netlist (18 of 18 passed), and the skew
       report traced clk_half and clk_qtr through their gates in both modes
       (full-6: clk_half 265.3 ps, clk_qtr 317.7 ps at SS)
   * - A2
     - With a latency of 31 cycles the first sample of a slot reaches the DAC
       at an odd offset, so every output word and supply entry of a capture
       spans two slots.
     - medium
     - One more stage gives a latency of 32 (12 of the 44 cycles remain), and
       added stages keep it even.
     - ``urmia_dpd_tb`` workload (``FIGURE latency_cycles``) and capture
     - passes, with a latency of 32 cycles
   * - A3
     - Taken from the clk_half register, a slot's estimate is captured 14
       cycles before its samples reach the DAC. A stage added in the tap
       path for timing then moves the output capture against it, and the
       correlator's zero lag shifts by half a slot.
     - medium
     - The estimate travels with its samples to the DAC output stage and is
       captured there.
     - ``urmia_dpd_tb`` capture, index rules with lone samples and empty slots
     - passes
   * - A4
     - With both captures started together and the loop delay applied inside
       the correlator, L = 255 makes the last sums need feedback sample 1,022
       + 255 = 1,277, past the end of the capture, and the DSP's captures are
       misaligned by L.
     - medium
     - The feedback capture starts L cycles after the output capture,
       floor(L / 4) clk_qtr periods plus a register line for L mod 4.
     - ``urmia_dpd_tb`` capture with loop delays of 0, 5, 42 and 255 cycles
     - passes
   * - B1
     - A reset of hclk alone returned ``TABLE_SELECT`` and ``ENV_DELAY`` in
       the record to their reset values while the clk_dpd side kept running
       on its own copy. The next replay or read-modify-write swapped the
       tables under traffic and lost the aligned delay.
     - high
     - After ``hresetn`` alone the record, with the delay's generation, is
       read back from the clk_dpd family before any access completes.
     - ``urmia_dpd_ctrl_tb`` reset_host
     - passes
   * - B2
     - The reset synchronizer's output falls asynchronously, and it reached
       synchronous-reset flip-flops and the divider clear with no clock
       relation. The phase counter could go metastable and the two clock
       gates see different phases.
     - medium
     - Two plain flip-flops follow each reset synchronizer, and they are
       counted in the minimum reset lengths.
     - ``urmia_dpd_ctrl_tb`` reset_sweep and reset_both
     - passes in RTL simulation and in sign-off's gate-level simulation of
       the routed netlist (runs full-5 and full-6). Zero-delay simulation
       cannot show metastability itself. Sign-off's crossing check of runs
       full-5 and full-6 passed 9 of 9 items, among them the ``rst_n`` reset crossings and the
       ``u_clock_reset.alive`` synchronizer
   * - B3
     - A shadow write right after ``rst_n`` reached the clk_dpd side before
       the select was replayed, so it went to the copy that was really live.
     - high
     - ``TABLE_SELECT`` is replayed first, and every access waits during the
       replay.
     - ``urmia_dpd_ctrl_tb`` reset_dpd, a read, a register write and twelve
       table writes issued as ``rst_n`` rises, then the swap that makes their
       copy live
     - passes
   * - B4
     - With gaps in ``tx_valid`` the plan did not say which samples pair, what
       a slot with one or no sample does, or whether tap history counts
       cycles or samples, so model and RTL could disagree on every burst.
     - medium
     - Pairs by clk_half slot, a lone sample is its own pair, the model
       filter holds in empty slots, and tap history counts accepted samples.
     - ``urmia_dpd_tb`` gaps
     - passes
   * - B5
     - At power-up clk_qtr is stopped while the divider is cleared, so the
       update request and acknowledge on the clk_qtr side hold random
       values. The hclk side could take a random update into ``ENV_DELAY``.
     - medium
     - The hclk side ignores the clk_dpd family's request and acknowledge
       while ``alive`` is low and for 4 hclk cycles after.
     - ``urmia_dpd_ctrl_tb`` powerup, from zero and from a random initial
       state
     - passes, with random initial state at seeds 1 to 3
   * - B6
     - A delay of 1.0 with the peak at +3 gives 64 - 192 = -128 in 1/64
       steps, which wraps in 11 bits to 30.0.
     - medium
     - The new delay is computed with 13 signed bits and saturated to 0 to
       31 63/64, with a status bit.
     - ``urmia_dpd_tb`` correlator_limits, both ends of the delay range from
       1.0 and 31.0 slots, and ``urmia_dpd_ctrl_tb`` update_race, saturation
       at 0 and at 31 63/64
     - passes
   * - C1
     - ``test_mode`` is held by case analysis in the flow, so the resizer
       never buffered its port net or the inverted copy. In full-2 each
       crossed 120 um from one small driver, 462 ps of slew at SS against
       320.
     - medium
     - The tree stage repairs design rules once with the hold on
       ``test_mode`` lifted, at 20% margin.
     - sign-off's electrical check, run full-3
     - passes in full-3 at SS, TT and FF
   * - C2
     - Input port paths met the 10 ps hold margin at global route and lost up
       to 13 ps by sign-off, because the register that a port budget is
       measured from arrives at another time once routed and read at one
       corner. In full-2 ``scan_in[2]`` missed hold by 2.7 ps at FF.
     - medium
     - The tree stage repairs input ports for hold with 20 ps beyond the
       margin, and the ECO repairs to 10 ps on the extracted layout.
     - sign-off's slack check, run full-3
     - passes in full-3, hold +9.5 ps at FF with every port path met
   * - C3
     - A high-fanout select net of the correlator (86 loads in full-2, 105 in
       full-3) held the slew limit at global route and broke it once routed
       (347 ps at SS in full-2, 326 ps at FF in full-3). Its wire, not its
       driver, sets the slew.
     - medium
     - 20% slew and capacitance margin in the repair after global route, and
       the ECO splits any net still over the limit under a copy of its
       driver. A fanout limit in the repairs before routing would remove the
       cause and is not yet in the flow.
     - sign-off's electrical check, run full-3
     - passes in full-3 after the ECO split one 105-load net
   * - C4
     - In scan mode the clock report read clk_half and clk_qtr from their
       gates, 123 and 99 ps short at SS, because the timer passes no edge
       through a clock gate whose test enable is held.
     - medium
     - The report times the gates by their normal arc in scan mode and gives
       scan mode the same targets.
     - ``make skew-report`` and ``skew-report-tight``, run full-3
     - scan figures equal the functional ones in full-3
   * - C5
     - The ECO's router stopped with DRT-1231 (a pin without access point) on
       a scan flop's SE pin of a net that the ECO had not touched, with no
       new cell near it. Rerouting every net of the cells within 1 um of an
       ECO cell did not help.
     - medium
     - The ECO route retries and routes the reported pin's net from fresh
       access points.
     - ``make eco``, runs full-3 to full-6; ``make eco-route-plain`` and
       ``eco-route-plain-probe``, run eco-plain; run dev-1
     - open, with its cause found. The ECO's route step on full-5's unedited
       base layout stops on the same SE pin (run eco-plain), so the layout
       and not the edit meets it. The pin reaches 3 dbu across a global
       routing grid line with its only access point 15 dbu on the other
       side, and the SRAM pin's end lies on a grid line. The router adds a
       routed net's pin to a work region from the net's wires and stops when
       none of the pin's access points lies inside that region. On the
       layouts of runs dev-1 and full-6 both rounds routed in one attempt.
       The retry stays; a
       routing grid that steps with the rows was not tried
   * - C6
     - The first hand-off views sourced a file of this machine in their SDC,
       lost the envelope outputs' arcs in the Liberty models, and obstructed
       all of M7 in the LEF, which hid the reserved bands.
     - medium
     - Budgets written as numbers, models written with clk_dpd through the
       gates, M7 bands left open in the LEF.
     - ``make check-views`` and ``check-views-broken``
     - ``make check-views`` passes in full-3 and its broken run fails
   * - C7
     - The main bench alone caught 76.7% of sign-off's mutants over all
       modules, below the 85% that binds at a release.
     - medium
     - The main bench reads back the register of record after every case
       and runs resets of each domain alone in mid-traffic.
     - sign-off's mutant check, run mutants-2
     - 26 of 30 and 19 of 20 by the main bench alone
   * - C8
     - The tree stage adds about 5,500 hold buffers. Two thirds delay the
       packer registers into the capture SRAMs' data pins. Timing both
       corners in one session gives the fast corner the slow latency of the
       divided clocks up to their gates, which adds about 36 ps per pin, and
       scan chains stitched before the tree change leaf 3,799 times.
     - low
     - Hold is repaired one corner a session at the tree stage, after global
       routing and in the ECO's timing round, with the margins unchanged.
       The tree stage restitches the scan chains by clock-tree leaf.
     - ``make hold-buffers`` on full-2, full-4, dev-1 and full-6; runs
       holdsplit-grt, restitch-1, dev-1, grt-2 and full-6
     - closed by run full-6 (release 1.1, from an empty folder): 3,060 hold
       buffers in the final layout against full-4's 5,394, of them 2,430 on
       the packers into the SRAMs (3,476), 59 on scan shift paths (969) and
       431 on ports (575). Worst FF hold slack through the packer class is
       32.7 ps on the extracted layout, and 146.9 ps at SS. Setup +23.6 ps at
       SS, hold +10.0 ps at FF and +31.7 ps at SS, with the margins of release
       1.0
   * - C9
     - The tree's branches are balanced on placement estimates, which put each
       branch late by a different amount. In full-3 the clk_dpd to clk_qtr
       crossing skew was 80.7 ps and clk_qtr skew 73.5 ps against 80 at SS.
     - medium
     - The ECO's clock round balances the branches again on extracted
       arrivals, one delay buffer at a time, until every skew figure is
       60 ps or less. In full-4 it added one at the packer gate and at the fb
       and out capture SRAMs.
     - ``make skew-report``, run full-4
     - passes in full-4: crossing 63.1 ps and clk_qtr 53.5 ps at SS
   * - C10
     - After a clock pin moves to a new buffer on the routed database, the
       timer loses the wire ahead of it until the net is extracted again. The
       packer gate's branch timed 2 ps later where 25 ps were due, so hold
       repair in the same session would have worked from a clock about 20 ps
       early.
     - medium
     - The ECO runs in two rounds, the clock round routed and extracted
       before the timing round repairs hold on its parasitics.
     - ``make eco`` and ``make eco-timing``, run full-4
     - the timing round reads 63.2 ps for the crossing, as the skew report
       does within 0.1 ps, and hold after the ECO is +9.5 ps at FF


Review of the output clipping flag
==================================

The plan of release 1.2's change (Urmia-DPD specification, section Output
clipping flag), the interface text of STATUS bit 11 and the RTL patch were
reviewed once more, against the change request, by reading them and by a
unit simulation of the patched capture unit with the real clock and reset
unit. The review confirmed that the flag covers exactly the samples of
cycles *t*\ :sub:`0` + 8 to *t*\ :sub:`0` + 1,031, that a start and
``rst_n`` clear it, that a STATUS read at the end of a capture returns the
final bit, that the hclk side shows it as 0 while the clk_dpd family is not
ready, and that the SDC's holding-register pattern takes in the new flag
register and nothing else. Its findings were these.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 23 21 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D1
     - A new register that took the leaf of the nearest register of its
       clock domain could land on the correlator's or the loader's gated
       clk_qtr leaf, which is stopped during a capture, so the flag would
       never set.
     - high
     - The ECO takes each register's clock source from the patched
       synthesis (the packer gate, the capture control gate or clk_dpd),
       chooses the leaf among that source's registers, and stops if the leaf
       traces back to any other source.
     - the trace check in ``flow/scripts/clip_eco.tcl``, and the flag tests
       of the patched bench in gate-level simulation of the ECO netlist
     - passes in runs clip-2 and clip-3: every new register's leaf traces to
       its own source (clk_dpd, the packer gate, the capture control
       gate), and the gate-level simulation of the patched benches
       passes on the ECO's netlist (clip-2)
   * - D2
     - Copying whole fan-in cones makes the ECO large. The cone of
       ``reply_data[11]`` has 458 cells, and that of the combiner's flag
       would copy the sum-stage-3 adder, which has +29 ps at SS.
     - medium
     - The combiner's flag is taken from the two overflow selects that the
       output registers already use, two new cells. The cone of
       ``reply_data[11]`` was first copied whole (run clip-1), and then
       built by hand as well: the old next state ORed with (EXECUTE, a
       read, address 0x001C, the flag).
     - the ECO's cell and net counts, ECO timing before and after, and
       sign-off's equiv against the patched synthesis
     - run clip-1, which copied the cone of ``reply_data[11]``, rerouted 801
       nets and was stopped with 4,454 router violations. With both
       changes built by hand, runs clip-2 to clip-4 add 43 cells (3 of
       them hold buffers) and reroute 88 to 91 nets, and equiv passes. The
       flag's two gates after the overflow selects leave setup at +2.0 to
       +3.4 ps at SS, under the ECO's goal of +20; open (README)
   * - D3
     - A structural comparison of the two syntheses flags thousands of
       registers whose function did not change, because ABC restructures
       the whole netlist.
     - medium
     - The ECO takes its six registers from the RTL patch and stops if any
       is missing; sign-off's equiv proves every other register unchanged.
     - sign-off's equiv and rtl checks on the ECO's layout
     - equiv passes in run clip-2 (6 of 6 items). rtl fails on the ECO's
       netlist (2,411 registers unmatched or differing, most of them in
       the configuration and reply path), while it passes on the patched
       synthesis against the patched RTL; open (README)
   * - D4
     - ``hold_clamped`` to ``output_clipped`` is a new clk_dpd to clk_qtr
       register pair whose skew had not been measured, and the SDC's reason
       for the holding registers' multicycle path speaks of the macro only.
     - medium
     - The plan names the pair as a crossing. Its multicycle path is that
       of the holding registers, with the packer's phase-3 assertion as its
       proof, and the skew and crossing reports run on the ECO's layout.
     - ``make skew-report`` and ``make crossing-report`` on the ECO's layout
     - in run clip-2 the skew report passes with 61.0 ps at the clk_dpd to
       clk_qtr crossing registers (80 allowed), and the crossing report
       passes
   * - D5
     - No test looked at bit 11. The main bench masks STATUS with 0x7BF.
     - medium
     - The patched benches check every case of the interface text with
       tables that make the output clamp.
     - the patched main and control benches
     - the three new runs pass on the patched RTL and fail on the released RTL
       and on seven damaged copies of the patched RTL, and gatesim
       passes with them on the ECO's netlist (clip-2)
   * - D6
     - The scan insertion needs the new flop spliced after any lockup latch
       ahead of its neighbour, the neighbour's scan enable, scan-mode hold
       on the new shift hops, and a new chain record.
     - low
     - The ECO does each of these, and the timing ECO's hold phases repair
       hold with the scan enable free.
     - ``make scan-shift`` on the ECO's layout, and scan-mode hold in its
       timing table
     - scan shift passes through all 8 chains of the ECO's netlist (clip-2),
       and hold at FF is +10.0 ps in both modes
   * - D7
     - In four-state simulation bit 11 is unknown after a capture of
       samples computed from unwritten tables, unlike every other STATUS
       bit.
     - low
     - The interface specification says so.
     - the four-state reset simulation of the patched RTL
     - stated in the interface specification; the four-state simulation of the
       patched RTL passes (it does not capture before writing the
       tables)
   * - D8
     - "Set at most 8 cycles after the sample" could not be timed at the
       ports, and *t*\ :sub:`0` can only be found from the capture.
     - low
     - Both are reworded in the interface specification.
     - the patched bench, written to the reworded text
     - reworded; the patched bench checks reads that begin 8 or more cycles
       after a clamp
   * - D9
     - The ECO's sign-off configuration had no ``[frozen]`` table and no
       targets of its own.
     - low
     - Both were added (signoff/urmia_dpd_clip.toml).
     - ``signoff run`` of that configuration
     - added; the frozen check fails in run clip-2 on 47 nets beside the ECO's
       own 88 that the router rewired, clock trunks among them; open
       (README)
