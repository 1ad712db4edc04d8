===========================================================
mutants-2: the main bench alone against sign-off's mutants
===========================================================

At a release sign-off counts only the main bench ``urmia_dpd_tb`` for the
mutant bars, 85% of the 30 mutants drawn over all modules and 70% of the 20
drawn in control logic. On the frozen RTL the main bench alone caught 23 of
30 (76.7%) and 14 of 20 (70%). Eight mutants were caught only by the control
bench, because the main bench never reset one side in mid-run and never read
the registers of record back. We added that to the main bench. With it the
main bench alone catches 26 of 30 and 19 of 20, every mutant of the draw that
changes anything the specification pins down at the ports.

Command
=======

The run was made in a worktree of the ``mutbench`` branch at commit 087226c,
limited to 4 CPUs with ``taskset -c 0-3`` on a machine that was busy with
other runs (load average 10 to 33), so the times below are long::

    signoff run signoff/urmia_dpd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci3

This is the command of ``make ci-signoff`` with its own output folder. The
draw is sign-off's default one, and it gave the same 50 mutants, with the
same numbers, as the release run of the frozen RTL. ``signoff run --release``
refuses ``--only``, so the main-bench figures are the ones that the mutants
check prints as notes ("by the design's own bench alone, which is what binds
at a release")::

    PASS  mutants      2 of 2 items passed, 830 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 48dc090, run mut0)
     - After (run ci3)
   * - all, main bench alone
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - control, main bench alone
     - 14 of 20 (70.0%)
     - 19 of 20 (95.0%)
   * - all, both benches
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - control, both benches
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - lines covered, main bench alone
     - 96.1% (run full-2)
     - 98.9%
   * - branches covered, main bench alone
     - 93.8% (run full-2)
     - 97.2%

Run mut0 is the same command without ``coverage`` on commit 48dc090. Every
run of both benches passes. With both benches, coverage reaches 99.3% of the
lines (1,062 of 1,070) and 97.7% of the branches (459 of 470).

New tests
=========

Every run of the main bench now ends by reading each register of record
(CTRL, TABLE_SELECT, ENV_DELAY, LOOP_DELAY, CORR_FLOOR, FIR_COEF0 to 3 and
DETROUGH) and comparing it with what the bench wrote or what the last
correlator update left in ENV_DELAY. Two runs were added.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Specification
   * - ``+test=reset_dpd +seed=8``
     - Random traffic and feedback, a capture and pass, then ``rst_n`` at
       five points from 0.5 to 24.9 ns after the address phase of an
       ENV_DELAY write. The write must end in ERROR, at the later points
       unless it was answered within 16 cycles of the fall (26 ns with the
       response cycles). From the fifth cycle of the reset
       ``tx_ready``, ``dac_valid`` and the DAC outputs are 0, ``env_clk``
       stays low and the envelope holds. TABLE, CORR_SUM and capture
       accesses get ERROR, STATUS reads 0 and ENV_DELAY the written value.
       The bench polls STATUS through the replay, and after it the envelope
       is 0 from the first ``env_clk`` pulse, STATUS is ready alone, CORR_SUM
       is 0, the record reads back and traffic is checked against the model
       restarted from reset. A capture at LOOP_DELAY 45 follows the replay.
     - Urmia-DPD interface specification, sections Resets, Where requests
       meet, Bus behaviour and Captures
   * - ``+test=reset_host +seed=9``
     - Correlator passes on the pulse stream, with ``hresetn`` pulsed for 6
       hclk cycles between them while traffic runs. A read queued in the
       first cycle after the release returns the record (ENV_DELAY, then
       TABLE_SELECT), STATUS is ready with no dropped update, every register
       reads back, and the next pass's update is applied.
     - Urmia-DPD interface specification, sections Resets and Correlator
       and envelope delay

Sign-off's mutants below fail the record read-back, the cut write, the
replay and the readback checks. The other new checks were each seen to fail
once on a scratch copy of the RTL, outside the repository, changed by hand
and simulated with the RTL assertions left out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change on the scratch copy
     - Failing check
   * - ``tx_ready`` kept through ``rst_sync``
     - ``tx_ready`` 1 six cycles into ``rst_n``
   * - envelope register kept through ``rst_sync``
     - envelope output 1,702 valid after the first ``env_clk`` pulse out of
       ``rst_n``
   * - divider counting in reset
     - ``env_clk`` rose 7 cycles into ``rst_n``
   * - correlator peak index kept through ``rst_sync``
     - STATUS 0x480 after the replay
   * - correlator sums kept through ``rst_sync``
     - CORR_SUM word 0 not 0 after ``rst_n``
   * - STATUS shows ready while the family is not ready
     - STATUS 0x80 in reset
   * - TABLE read answered OKAY while the family is not ready
     - TABLE read in reset got OKAY
   * - record written only when a write completes
     - ENV_DELAY in reset reads the old value
   * - an aborted access answered OKAY
     - the write cut at +0.5 ns ended OKAY
   * - update_dropped set by ``hresetn``
     - STATUS after ``hresetn``
   * - mutant 0's change
     - FB_CAPTURE does not match LOOP_DELAY 45 in reset_dpd

These checks were not seen to fail: an OKAY that ends more than 26 ns after
``rst_n`` falls, ``tx_ready`` not rising after STATUS.ready, the envelope
changing in reset (``env_clk`` rising is reported first), the response and
the TABLE_SELECT value of the read after ``hresetn``, and the guard that the
pass before the reset left a CORR_SUM word that is not 0. At the four later
offsets an aborted write answered OKAY within 26 ns of the fall would pass,
since that window follows from the 16-cycle figure of the specification
alone. The new runs were not simulated on a netlist. Run bench-broken later
showed each of these checks failing on a damaged copy of the RTL, the OKAY
time limit only after another check of the same write. It changed the
envelope check so that it can fail on its own, and added a time limit on
an ERROR that ends a cut write.

.. list-table::
   :header-rows: 1
   :widths: 8 40 18 34

   * - Mutant
     - Change
     - Caught by
     - Failing check
   * - 0
     - LOOP_DELAY bit 5 of the clk_dpd copy cleared by writes of other
       registers
     - reset_host
     - LOOP_DELAY reads 8 after the readback, expected 40
   * - 1
     - no abort while the command sender waits for the acknowledge
     - reset_dpd
     - the write cut at +6.6 ns still waits 40 cycles into the reset
   * - 31
     - no abort at all
     - reset_dpd
     - the write cut at +0.5 ns still waits 40 cycles into the reset
   * - 93
     - readback reads write the clk_dpd copy
     - reset_host
     - DAC output 0 during the readback where the model gives 4,096 (the
       read of TABLE_SELECT wrote 0 into the copy)
   * - 99
     - replay commands sent as the pending access's direction (a read)
     - reset_dpd
     - STATUS.ready still 0 20 us after the release
   * - 103
     - the generation read of the readback taken as a capture read
     - reset_host
     - ENV_DELAY reads 32 after ``hresetn``, expected 384
   * - 107
     - FIR_COEF writes left out of the record
     - limits
     - FIR_COEF0 reads 0x4000, written 0xC000
   * - 109
     - every DETROUGH write also writes entry 59 of the record
     - reset_host
     - DETROUGH[59] reads 4,032 after the readback, expected 3,776

Survivors
=========

Five mutants survive, as before. None of them changes anything that the
Urmia-DPD interface specification pins down at the ports, so no test of
the specified behaviour can catch them. Each was also simulated by hand on a
scratch copy of the RTL with the RTL assertions left out, as sign-off's
mutant runs do, and every run of the main bench passed. With the assertions
in, the workload run fails on 6 and 22 and passes on 18, 25 and 95.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - Why it is not seen at the ports
   * - 6
     - The reset sequencer releases ``rst_sync`` in the phase-1 cycle two
       cycles early, instead of in phase 3. The clk_qtr logic still leaves
       reset at the same edge, and the clk_dpd and clk_half logic runs two
       more cycles with no sample taken, since ``tx_ready`` waits for the
       replay. The only trace at the ports is when the hclk side sees the
       family leave reset, which may move by one hclk cycle and with it the
       end of the replay. The specification leaves that time free (section
       Bus behaviour: a testbench must not count on a fixed number of
       cycles). The RTL assertion on the release phase fails on it.
   * - 18
     - Bit 0 of lane 1 of the output capture packer is inverted on every
       clk_dpd edge, not only on its load in phase 1. It is inverted again
       in phase 2, so the phase-3 load into the capture word takes the right
       value. On the scratch copy, the same inversion on lane 0 or lane 2
       reached OUT_CAPTURE and failed the capture run.
   * - 22
     - The clock gate of tap 0's shadow bus register runs every cycle. The
       loader holds the bus for two clk_qtr periods and changes it only at a
       clk_qtr edge, so the register holds the same fields in phase 3, when
       the macro is accessed, and in phase 0, when the read word is taken.
       The RTL assertion that the register loads only in phase 2 fails on it.
   * - 25
     - Tap 0's odd-row macro of copy 1 stays enabled while it is the shadow
       copy. It then reads its shadow bus address every cycle, with its
       write enable still only in the access cycle. The read word is taken
       one cycle after the access, before the extra read changes it, and the
       live path selects the other copy's word.
   * - 95
     - The command receiver loads the command fields in every clk_qtr
       cycle, not only when a request arrives. The sender changes its fields
       only when it is idle, which is after the receiver has returned to
       idle. After ``hresetn`` the hclk side starts no command for 15 hclk
       cycles, long enough for a command it dropped to finish, so the fields
       never change while the receiver uses them.

CI time
=======

``make ci`` now runs coverage in its sign-off step. On this machine, with 4
CPUs and the load above, coverage alone took 151 s and 157 s (runs cov2 and
cov1). In runs ci2 and ci3 it ran beside the bench check and took about as
long, so it added less to the whole step.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench
     - Checks
     - Bench check
     - Coverage
     - Mutants
     - Whole step
   * - mut0
     - before (48dc090)
     - lock, design, bench, mutants
     - 80 s
     - not run
     - 425 s
     - 7 min 6 s
   * - mut1
     - after (5f3f8b0)
     - lock, design, bench, mutants
     - 246 s
     - not run
     - 628 s
     - 10 min 29 s
   * - ci2
     - after (5f3f8b0)
     - lock, design, bench, coverage, mutants
     - 356 s
     - 356 s
     - 680 s
     - 11 min 20 s
   * - ci3
     - after (087226c)
     - lock, design, bench, coverage, mutants
     - 299 s
     - 296 s
     - 830 s
     - 13 min 51 s

The load changed between these runs and from one minute to the next, so
only the pair mut1 and ci2 compares coverage, which added 52 s there. The
same simulation took longer under more load (the last run of mutant 22 took
16.8 s in ci3 and 9.2 s in ci2). The two new runs add about 0.8 s of
simulation to a pass through the main bench (9 runs, 5 to 6 s in all).

Run ci-1 took 16 min 52 s and 18 min 28 s for the whole CI command on clean
clones. If coverage adds up to its time alone here, about 2.5 minutes, CI
takes 18 to 21 minutes. This is an estimate. CI was not run end to end for
this record, and no time here was taken on an idle machine.
