==============================================================
full-4: release run 1.0, clock branches balanced after routing
==============================================================

``make signoff`` ran in a clean clone of the repository at commit d4d10c1.
Its ``build/`` was seeded with run full-3's stages from synthesis to the final
database, whose inputs are the same in content at d4d10c1: make's content
stamps of the synthesis, floorplan, placement, tree, routing and final stages
matched, and none of them ran again. The two ECO rounds, the sign-off command
and our own checks ran in this run. Before the sign-off step the clone was
moved to commit a557176, which changes only the main bench, a test target and
records, none of them an input of a flow stage. Threads were pinned at 8 for
every flow stage, as in full-3.

To show that the seeding changes nothing, a second clean clone of d4d10c1
built synthesis to global route from an empty ``build/``. Its netlist is equal
to full-3's apart from the source paths in the attributes, and the DEF written
from its placement and from its global route, and its route guides and scan
chain file, are equal byte for byte. Detailed routing and the final stage were
not rebuilt from an empty folder in this session.

.. image:: layout_full-4.png

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to final (full-3's, reused)
     - not run
     - 101,477 cells, 15 macros, 8 scan chains, 53.2% utilization
   * - ECO clock round (variant ``eco_clock``)
     - 4 min repair, 69 min route (three attempts), 7 min final
     - 3 delay buffers, 6 nets rerouted, 0 markers
   * - ECO timing round (variant ``eco``)
     - 4 min repair, 53 min route (two attempts), 7 min final and GDS
     - 29 hold buffers, one net split for slew, 89 new or resized cells,
       178 nets rerouted, 0 markers
   * - ``make signoff``, after the GDS
     - 57 min, sign-off 21 min beside our own checks, exit status 0
     - SIGNOFF PASS, every own check passes and fails on its broken input
   * - ``signoff run --record``, then ``--release``
     - 21 min each, own ``--out``
     - see Sign-off below

Clock margins
=============

In full-3 the clk_dpd to clk_qtr crossing skew was 80.7 ps at SS against 80,
and clk_qtr skew 73.5 ps. The full-3 record traced both to the tree stage,
which balances its branches on placement estimates of the clock wires. Those
estimates put each branch 40 to 90 ps late at SS by a different amount, and
the branches fed over one long wire the most. Routed, the capture packer's
gate (clk_dpd) and the fb and out capture SRAMs (clk_qtr) came early.

The ECO's clock round now balances the branches again on the extracted
arrivals. It reads the base layout with sign-off's parasitics, finds every
feed that the tree stage built, and adds one delay buffer at a time at the
feed whose buffer lowers the worst skew figure (each domain, and each
crossing with a target), until every figure is 60 ps or less. The clock round
then routes and extracts, and the timing round repairs hold on that
extraction. From its log::

    eco: clock figures before, clk_dpd 60.3, clk_half 22.7, clk_qtr 73.5, clk_dpd-clk_qtr 81.1, clk_dpd-clk_half 14.6; 32 branches, a delay buffer 25.3 ps
    eco: one delay buffer at u_capture.u_packer_gate/CLK (clock_feed_33), predicted clk_dpd 42.7, ..., clk_dpd-clk_qtr 59.5, ...
    eco: one delay buffer at u_capture.u_ram_fb.u_macro/clk (clock_feed_56), predicted ..., clk_qtr 62.4, ...
    eco: one delay buffer at u_capture.u_ram_out.u_macro/clk (clock_feed_57), predicted ..., clk_qtr 50.2, ...

The first version did the clock balancing and the timing repair in one
session (commit ce11dee). Right after the buffers went in, its timer read
the crossing at 79.1 ps and clk_dpd at 58.3 ps, where 59.5 and 42.7 were due:
a clock pin moved to a new buffer loses the wire ahead of it in the timer
until the net is extracted again, so the packer gate's branch timed 2 ps later
instead of 25. Hold repair in that session would have worked from a packer
clock about 20 ps early, and paths into the packer had 10.2 ps of hold slack
at FF in full-3. That run was stopped during its route, and the ECO became two
rounds.

Skew at SS, in ps (extracted, both modes equal):

.. list-table::
   :header-rows: 1

   * - Figure (target 80)
     - full-3
     - predicted on full-3's base
     - after the clock round
     - full-4 skew report
   * - clk_dpd
     - 60.6
     - 42.7
     - 42.9
     - 43.0
   * - clk_half
     - 22.9
     - 22.7
     - 22.9
     - 22.9
   * - clk_qtr
     - 73.5
     - 50.2
     - 53.6
     - 53.5
   * - crossing clk_dpd to clk_half
     - 15.2
     - 14.6
     - 15.0
     - 15.1
   * - crossing clk_dpd to clk_qtr
     - 80.7
     - 59.5
     - 63.2
     - 63.1

At FF the crossing is 40.4 ps (50.4 in full-3), clk_qtr 37.0 and clk_dpd
34.4. Every skew target keeps at least 16.9 ps. Routing the three buffers put
the crossing 3.6 ps above the prediction, so it ends above the 60 ps goal of
the clock round, which only sets how far the round balances. Insertion delay
is unchanged: clk_dpd at most 289.4 ps, clk_half 270.7 and clk_qtr 321.8 at
SS.

Hold buffers
============

``make hold-buffers`` on the final layout of full-4, at FF with the flow's SDC
(20 minutes), classified every one of the 5,394 hold buffers::

    class                                             buffers   area um2  share worst slack ps
    crossing clk_dpd to clk_qtr, into SRAM               3476     253.40  64.4%           68.7
    scan shift, distant leaf                              671      48.92  12.4%           10.1
    input port                                            444      32.37   8.2%           27.8
    scan shift, sibling leaf                              298      21.72   5.5%           11.5
    output port                                           131       9.55   2.4%          153.5
    crossing clk_dpd to clk_qtr, into registers           113       8.24   2.1%           46.0
    crossing clk_dpd to clk_half, into registers          107       7.80   2.0%           74.2
    data within clk_dpd, into registers                    62       4.52   1.1%           11.8
    data within clk_qtr, into SRAM                         47       3.43   0.9%           27.2
    data within clk_qtr, into registers                    33       2.41   0.6%           35.2
    crossing clk_qtr to clk_half, into registers            9       0.66   0.2%           75.1
    crossing clk_half to clk_dpd, into registers            2       0.15   0.0%           17.4
    data within clk_half, into registers                    1       0.07   0.0%           22.2
    total                                                5394     393.22

The dominant class is the packer's words into the capture SRAMs' data pins.
Its cause is not the chain order. The SRAM model asks for 50 ps of hold, the
path is only a flop and an inverter, and the tree stage repairs it with both
corners in one session, where the fast corner gets the slow latency of the
divided clocks up to their gates. Those paths now keep at least 68.7 ps at
FF, 58.7 ps beyond the margin of 10. The input-port class grew from 248 in
full-2 to 444, most likely from the 20 ps port guard that full-3 added (the
two were not separated). The scan
classes (969 buffers) come from chains stitched before the tree, with 3,799
hops between leaves. On full-2's tree database, repairing one corner per
session saved 1,449 buffers and stitching by leaf after the tree 946 more.
Neither is in the flow yet, because each changes the tree stage and needs a
new run from the tree onwards.

The ECO stage
=============

The clock round and the timing round each run repair, legalization with
every other cell locked, incremental global route, detailed route of the
changed nets, fill and the flow's final report, as flow variants
``eco_clock`` and ``eco``. Sign-off reads the variant ``eco``. The router
stopped with DRT-1231 on the same pins as in full-3: the SE pin of
``g_tap[0].u_tap/iq_part[3][11]`` and then ``wd_in[1]`` of
``g_tap[0].u_tap/u_ram_odd0`` in the clock round, and that SRAM pin again in
the timing round, although its net had been routed from fresh access points
in the clock round. Each retry routed the reported pin's net again, and the
last attempt of each round left 0 markers. The retries cost about 45 minutes.

::

    ECO TIMING before func slow setup 23.5 tns 0.0 failing 0 hold 25.4 tns 0.0 failing 0
    ECO TIMING after func slow setup 23.5 tns 0.0 failing 0 hold 28.4 tns 0.0 failing 0
    ECO TIMING before func fast setup 292.3 tns 0.0 failing 0 hold 5.8 tns 0.0 failing 0
    ECO TIMING after func fast setup 292.3 tns 0.0 failing 0 hold 9.5 tns 0.0 failing 0
    ECO TIMING after scan slow setup 4498.7 tns 0.0 failing 0 hold 28.4 tns 0.0 failing 0
    ECO TIMING after scan fast setup 4577.8 tns 0.0 failing 0 hold 9.5 tns 0.0 failing 0

``make eco-timing-broken`` is new. The table check failed on a copy with one
negative setup slack and on one without the scan FF line, as it must.

Sign-off
========

``make signoff`` (the sign-off command's own run)::

    PASS  slack        42 of 42 items passed, 346 s
    PASS  electrical   13 of 13 items passed, 337 s
    PASS  power        4 of 4 items passed, 991 s
    PASS  ir           2 of 2 items passed, 1186 s
    PASS  mutants      2 of 2 items passed, 1175 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +23.5 ps at SS (both modes), hold +9.5 ps at FF and +28.4 ps at SS,
the worst slew 267.2 ps at SS against 320, power 87.75 mW at TT and the
static drop 2.75% on VDD (19.3 mV) and 2.66% on VSS. These equal full-3's,
since the three clock buffers moved none of the worst paths. The lock check
has nothing to compare in the clone, which has no locked copy beside it, and
``signoff lock`` passes in the working copy.

``signoff run --record`` (own ``--out``) then wrote runs/signoff.csv from
this run: power 87.7385 to 87.7511 mW, setup 0.023481 to 0.023482 ns, cell
area 13,428.9 to 13,429.8 um2 and wire length 486,998 to 486,996 um against
full-3's record, the rest unchanged. ``signoff run --release`` (own ``--out``)
on the same build then applied the release bars against that record::

    PASS  coverage     3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS urmia_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Our own checks
==============

Every check of ``make signoff`` passed on full-4, and each failed on its
broken input: ECO timing (and its two broken tables), scan shift through all
8 chains (broken chain 3 alone fails), final-database check (53.2%
utilization, SLVT 16,751 of 103,522 cells, 6 M7 bands, 1,062 of 3,195 tracks),
four-state reset simulation, skew report (every target met at SS and FF in
both modes, tight targets fail), crossing path report (no path among the
three synchronous clocks false or unconstrained, every exception with its
reason, the broken SDC fails) and the views check. runs/crossings-full-4.rst
has the crossing and skew summaries.

Views
=====

``make views`` wrote the hand-off views from the final layout, and ``make
check-views`` passed every part::

    PASS outline: LEF and GDS against the frozen die of 204.498 x 204.66 um (41853 um2, goal at most 41853)
    PASS pins: 233 netlist ports, 233 LEF pins and 233 GDS labels (47 east, 99 north, 51 south, 36 west)
    PASS netlist: 233 ports and 103537 cells, against the netlist that sign-off read
    PASS sdc func SS: 373 port slacks against sign-off's, worst difference 0.03 ps (at most 0.1), 0 ports with paths across a held clock gate
    PASS liberty SS: 28 port slacks of the model against sign-off's, -25 to +25 ps allowed
    PASS liberty FF: 28 port slacks of the model against sign-off's, -25 to +25 ps allowed

The supply, M7 band, scan chain, parasitics and scan SDC parts passed too, and
``make check-views-broken`` failed on every fault of the damaged copy. The
Urmia-DPD integration notes now give this run's budgets, windows and model
figures.

What failed or was not checked
==============================

* The first attempt at this run (commit ce11dee) was stopped in its ECO route
  when its one-session ECO was found to time the moved clock pins early. Its
  results were deleted, and nothing of it is used here.
* Detailed routing and the final stage were taken from full-3 and not
  rebuilt from an empty folder in this session. Synthesis to global route
  was rebuilt and came out equal.
* The cause of DRT-1231 on untouched pins is not known. The retries cost
  about 45 minutes of this run.
* The hold-buffer structure (one corner per repair session, scan chains
  stitched by leaf after the tree) and a fanout limit before routing are not
  in the flow.
* The clock round's prediction was 3.6 ps short of the routed crossing skew.
* No netlist simulation ran beyond sign-off's own gate-level simulation.

CI
==

``.ci/run`` on a clean clone of commit 6d75d15 (the records of this run; the
landing commit changes one title line of this file), with an empty ``HOME``
and nothing else running on the machine, passed in 1,225 s, about 20 minutes.
The sign-off command's mutant and coverage checks and the placement take most
of it.
