========================================
ci-1: the CI command on a clean checkout
========================================

``.ci/run`` on a fresh clone of commit e059eee, with an empty HOME and 8
flow threads, took 16 min 52 s. Every step passed. The lock check printed
N/A because the clone stood outside the project folder, where no locked copy
exists to compare.

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        11 of 11 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 151 s
    xcheck: PASS (clean)
    ci_place_checks: all checks passed
    check_floorplan: all checks passed
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 89 s
    PASS  exceptions   3 of 3 items passed, 89 s
    PASS  sdc          21 of 21 items passed, 89 s

The floorplan check read 51.5% of a 200.18 x 200.34 um core, 233 pins on
their edges, 15 macros facing their channels, 9,473 scan flops with the 14
reset synchronizer and sequencer cells off the chains, and 1,062 of 3,195 M7
tracks (33.2%) reserved in 6 bands.

The mutant check caught 26 of 30 over all modules and 19 of 20 in control
logic. signoff notes that with the main bench alone, which binds at a
release, the figures are 76.7% and 70%. The five survivors change nothing at
the ports that the specification pins down (examined with a two-copy
comparison bench over all runs and extra seeds). Two of them, the reset
release phase and the tap 0 shadow bus gate, are caught by the RTL's own
assertions, which signoff's mutant runs leave out.

The same command on a clean clone of commit 2e5d3c5, with HOME, FLOW_HOME
and PDK_ROOT unset, passed every step again in 18 min 28 s (mutants 198 s,
the early checks on the placed database 96 s).
