==============================================
bench-broken: the main bench on damaged RTL
==============================================

Run mutants-2 left six checks of the main bench ``urmia_dpd_tb`` that no
mutant and no scratch copy had ever made fail. ``make bench-broken`` now
shows each of them failing on a copy of the RTL with one small edit. Five
report first, as the only mismatch before the simulation stops. The sixth,
the time limit on an OKAY that ends a write cut by ``rst_n``, reports only
after another check of the same write. One of the six, the envelope check in
reset, could not fail at all until we changed it. A probe also found that
the bench let the hclk side learn of ``rst_n`` too late, so we added a time
limit on the ERROR that ends a cut write, and a seventh case for it.

Command
=======

The run was made in a worktree of the ``benchfail`` branch at commit
4076783, whose main bench has the two changed checks below, with up to 4
CPUs, on a machine with a detailed route running beside it::

    make bench-broken

The script (``tests/cases/bench_broken/run.sh``) copies rtl/ to
build/bench_broken/CASE/, makes one perl substitution there that must match
exactly once, and builds the main bench on the copy with Verilator as
sign-off builds it, except for ``-O0``, which cuts a build from about
110 s to 27 s, and ``SYNTHESIS`` defined, which leaves out the RTL's own
assertions, as the mutant runs do. It then runs one run of the bench with
``+period_ns=1``. A case passes only if the run fails and its check's
message is among the MISMATCH lines, as the first one unless the case is
marked otherwise. An unchanged copy, built the same way, must pass both runs
that the cases use.
The whole run took 258 s, of which 222 s are the eight Verilator builds,
so it stays out of CI. An earlier run without the seventh case took 213 s
and 226 s.

Results
=======

::

    bench-broken: unchanged copy passes +test=reset_dpd +seed=8
    bench-broken: unchanged copy passes +test=reset_host +seed=9
    bench-broken: caught okay_late: ENV_DELAY write cut by rst_n at +12.7 ns ended OKAY 27.3 ns after rst_n fell (reported after: ENV_DELAY write cut by rst_n at +0.5 ns ended OKAY)
    bench-broken: caught slow_reset_notice: ENV_DELAY write cut by rst_n at +0.5 ns ended in ERROR 34.5 ns after rst_n fell
    bench-broken: caught tx_ready: tx_ready did not rise after STATUS.ready
    bench-broken: caught envelope_reset: envelope output changed in reset with no env_clk edge, 3 cycles into rst_n: 0 valid 0, was 1924 valid 1
    bench-broken: caught host_reset_response: read of 0x000c in the first cycle after hresetn got response 1
    bench-broken: caught host_reset_table_select: TABLE_SELECT reads 384 after hresetn, expected 1
    bench-broken: caught corr_sum_guard: the pass before the reset left every CORR_SUM word at 0
    bench-broken: PASS, every case caught by its check, 258 s

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - Check
     - Edit on the copy
     - Run
     - Reported
   * - OKAY more than 26 ns after ``rst_n`` falls (``okay_late``)
     - ``dpd_host_sequencer``: an abort clears the pending access without
       ending it, so the hclk side answers the record write itself, OKAY,
       once it sees the family out of service
     - reset_dpd
     - second, after the +0.5 ns cut ended OKAY
   * - ERROR more than 31 ns after ``rst_n`` falls, new
       (``slow_reset_notice``)
     - ``dpd_sync_bit``: every synchronizer has three stages
     - reset_dpd
     - first
   * - ``tx_ready`` rises after STATUS.ready (``tx_ready``)
     - ``dpd_datapath``: ``tx_ready`` rises only while copy 0 is live, and
       the replay restores ``TABLE_SELECT`` = 1
     - reset_dpd
     - first
   * - envelope holds in reset (``envelope_reset``)
     - ``dpd_env_delay``: the output register is cleared asynchronously by
       the family reset
     - reset_dpd
     - first
   * - response of the read after ``hresetn`` (``host_reset_response``)
     - ``dpd_ahb_slave``: a transfer taken while the hclk side is in reset is
       decoded as a sub-word access
     - reset_host
     - first
   * - ``TABLE_SELECT`` value of the read after ``hresetn``
       (``host_reset_table_select``)
     - ``dpd_ahb_slave``: the address phase of a transfer taken in reset is
       not registered, so the access uses the address of the one before
       (``ENV_DELAY``)
     - reset_host
     - first
   * - the pass before the reset left a CORR_SUM word that is not 0
       (``corr_sum_guard``)
     - ``dpd_command_receiver``: CORR_SUM reads return 0
     - reset_dpd
     - first

The ``tx_ready`` edit is made up for the purpose. STATUS.ready is the clk_qtr
side's ``cfg_ready`` and ``tx_ready`` follows it within one clk_qtr period,
so only a fault that acts after a reset of the family alone, and not at
power-up, gets past the power-up check "tx_ready never rose after reset". We
found no such fault that a slip in the RTL would plausibly make, and used
the live copy, which is 0 at power-up and 1 in reset_dpd.

Envelope check
==============

The specification says that ``env_data`` and ``env_valid`` hold while
``rst_n`` is low. The bench took the envelope in the fifth cycle of the reset
and compared it with that value from then on. The envelope registers are on
clk_half, which is ``env_clk``, so any change after the fifth cycle came with
an ``env_clk`` edge, and "env_clk rose" was always reported first. An
envelope cleared by the reset in the first cycles went unseen, since the
snapshot was taken after the clear. The bench now compares the envelope at
every cycle of the reset with the cycle before, whenever ``env_clk`` has not
risen in between. The envelope may still change at the few ``env_clk``
pulses before the clock stops, as the specification allows.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``envelope_reset`` copy
     - Unchanged RTL, 9 runs
   * - before (commit fad2ce2)
     - passes (``MISS envelope_reset, the bench passed``)
     - pass
   * - after
     - fails in the third cycle of the second cut
     - pass, and ``make bench`` and sign-off's mutant check pass

ERROR time limit
================

A copy with every synchronizer of the design lengthened to three stages
passed reset_dpd on the bench of commit fad2ce2, with every cut ending in
ERROR 28.4 to 34.5 ns after the fall. The specification says that the hclk
side learns of the reset within the minimum length of ``rst_n``, which is 16
cycles, but the bench bounded only an OKAY. An ERROR takes one hclk cycle
more than an OKAY to end, so the bench now fails a cut write that ends in
ERROR more than 16 cycles and three hclk cycles (31 ns) after the fall. The
unchanged design ends its cuts in ERROR 23.4 to 27.3 ns after the fall, and
the copy above now fails at the first cut.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``slow_reset_notice`` copy
     - Unchanged RTL, 9 runs
   * - before (commit fad2ce2)
     - passes
     - pass
   * - after
     - fails at the +0.5 ns cut, ERROR after 34.5 ns
     - pass, and sign-off's bench and mutant checks pass

What is not shown
=================

We found no edit that makes the OKAY time limit report first. The cuts of
reset_dpd fall 0.5 to 24.9 ns after the write's address phase, and the write is acknowledged on
the clk_qtr side 34 to 37 ns after it, so in the unchanged design every cut
ends in ERROR and no run of the main bench ever ends a cut write with OKAY.
Any fault that turns an abort into OKAY also does so at the +0.5 ns cut,
which the check "ended OKAY" at offsets under 1 ns reports first. On a
copy whose abort is answered OKAY directly, the five OKAYs came 18.4 to 22.3
ns after the fall, and the time limit did not fail at all. The case above
delays the answer by one hclk cycle, which gives 27.3 ns at the +12.7 ns cut
and 26.2 ns at the +18.8 ns cut.

We probed the limit on a copy of the bench with cuts every 3.05 ns from 0.5
to 55.4 ns. That copy also takes the written delay as a possible envelope
delay from the moment the write is posted, not from the fall, because a
write that reaches the clk_dpd family before the fall changes the envelope
before the bench expects it. The unchanged design passes, with ERROR up to
+31.0 ns and OKAY from +34.0 ns, at most 15.9 ns after the fall. With the
alive and acknowledge synchronizers on hclk lengthened to four stages the
latest OKAY comes 26.0 ns after the fall, at the limit, so the OKAY limit
would need a cut inside a window of about 3 ns to catch that fault. The new
ERROR limit catches it at the first cut of the unchanged reset_dpd (ERROR
after 34.5 ns). The bench keeps its five cuts. Cuts over the whole write
would test the OKAY outcome that the specification gives for a write
answered before the hclk side learns of the reset, which the main bench
never sees now.

Only reset_dpd at seed 8 and reset_host at seed 9 were run on the damaged
copies, and no copy was simulated as a netlist.

Bench and mutant checks
=======================

With both changed checks, sign-off's bench and mutant checks pass, run as
``signoff run signoff/urmia_dpd.toml --only lock,design,bench,mutants`` with
their own output folder::

    PASS  bench        13 of 13 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 615 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

These are the figures of run mutants-2, with the same five survivors. The
same check on the envelope change alone gave the same figures in 600 s.
