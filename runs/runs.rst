=========
Run table
=========

Slack is setup at SS and hold at FF on clk_dpd unless noted, in ps, with
ideal clocks before a tree. Overflow comes from global routing. For a routed
run, slack is sign-off's worst functional slack and DRC is the router's
marker count. Area is the design area that the flow reports (cells and
macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - place-1
     - 05bacf0 RTL, flat synthesis, flow not yet committed
     - detailed placement
     - -120.3
     - -10,635
     - -8.9
     - not routed
     - not routed
     - 20,595
     - place-1.rst
   * - place-2
     - 5d906d3 RTL, taps kept as modules, flow not yet committed
     - detailed placement
     - -55.2
     - -174.8
     - -7.7 (clk_qtr -10.8)
     - not routed
     - not routed
     - 20,889
     - place-2.rst
   * - place-3
     - e059eee
     - detailed placement
     - +1.2
     - 0
     - -6.5 (clk_qtr -10.9)
     - not routed
     - not routed
     - 20,645
     - place-3.rst
   * - ci-1
     - e059eee, clean checkout
     - global placement and CI checks
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - not reported
     - ci-1.rst
   * - preview-1
     - e059eee with the next commit's SDC and configuration
     - signoff structure, crossings and gatesim on the placed database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 20,645
     - preview-1.rst
   * - cts-1
     - e059eee design with draft back-end scripts
     - clock tree and global route
     - -96.3
     - -25,045
     - repaired (4,280 hold buffers)
     - 0
     - not routed
     - 21,211
     - cts-1.rst
   * - cts-2
     - 9e57d36 placement, clock tree scripts of 1f1ffc4
     - clock tree with repair
     - -0.2
     - -0.2
     - +9.8 (5,661 hold buffers)
     - not routed
     - not routed
     - not reported
     - cts-2.rst
   * - full-1
     - 9e57d36, clean checkout
     - GDS and sign-off (SIGNOFF FAIL)
     - +22.2 (scan mode -97.5 ns)
     - 0 (func)
     - -3.2 at FF (scan mode -98.6)
     - 0
     - 0
     - 21,180
     - full-1.rst
   * - full-2
     - 1f1ffc4, clean checkout (scan SDC of 12eb437 at sign-off)
     - GDS and sign-off (SIGNOFF FAIL)
     - +28.6 (both modes)
     - 0
     - -2.7 at FF, one endpoint
     - 0
     - 0
     - 21,297
     - full-2.rst
   * - mutants-2
     - 087226c, bench and CI target only
     - sign-off's lock, design, bench, coverage and mutants
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not reported
     - mutants-2.rst
   * - full-3
     - 14dd267, one clean clone moved forward between stages (runs/full-3.rst)
     - GDS, ECO and sign-off (SIGNOFF PASS, release bars passed; own skew
       report misses one target)
     - +23.5 (both modes)
     - 0
     - +9.5 at FF
     - 0
     - 0 (ECO router 0)
     - 21,323
     - full-3.rst, crossings-full-3.rst
   * - bench-broken
     - a557176, bench and test target only
     - the main bench on seven damaged copies of the RTL
     - not run
     - not run
     - not run
     - not routed
     - not routed
     - not reported
     - bench-broken.rst
   * - full-4 (release 1.0)
     - a557176; ECO at d4d10c1 with the same flow inputs; stages up to the
       final database reused from full-3 (runs/full-4.rst)
     - GDS, two ECO rounds and sign-off (SIGNOFF PASS, release bars passed,
       every own check passed)
     - +23.5 (both modes)
     - 0
     - +9.5 at FF
     - 0
     - 0 (ECO routers 0)
     - 21,323
     - full-4.rst, crossings-full-4.rst
   * - full-5
     - c418b9c (the flow inputs of release 1.0), every stage from an empty
       ``build/``
     - GDS, two ECO rounds and sign-off (SIGNOFF PASS, every own check
       passed), layout equal to full-4's
     - +23.5 (both modes)
     - 0
     - +9.5 at FF
     - 0
     - 0 (ECO routers 0)
     - 21,323
     - full-5.rst
   * - holdsplit-grt
     - 1d812d8, flow variant holdsplit from full-4's placed database
     - global route (one-corner hold sessions, fanout limit 64)
     - +0.4
     - 0
     - +10.0 at FF
     - 0
     - not routed
     - 21,243
     - holdsplit-grt.rst
   * - restitch-1
     - 607f47a, holdsplit-grt's tree stage again with the scan chains
       restitched by clock-tree leaf
     - clock tree (setup repair, then hold at FF alone)
     - +0.7
     - 0
     - +10.0 at FF
     - not routed
     - not routed
     - 20,875 before hold repair, as holdsplit-grt's
     - restitch-1.rst
   * - eco-plain
     - d7f95d0, the ECO's route step on full-5's unedited base layout
     - stopped with DRT-1231 in the router's first iteration
     - not timed
     -
     -
     -
     - 27 violations when stopped
     - 21,323 (full-5)
     - eco-plain.rst
   * - fanout-1
     - 1d812d8 holdsplit variant with the split buffers sized for 216 ps,
       full-4's placed database
     - global route
     - +0.9
     - 0
     - +10.0 at FF
     - 0
     - not routed
     - 21,227
     - fanout-1.rst
   * - dev-1
     - d7f95d0 from full-5's placed database (placement not rerun)
     - GDS, two ECO rounds and sign-off (SIGNOFF PASS, every own check
       passed)
     - +27.9 (both modes)
     - 0
     - +7.9 at FF
     - 0
     - 0 (ECO routers 0, one attempt each)
     - 21,250
     - dev-1.rst
   * - grt-1
     - 3affc4f from full-5's placed database
     - global route
     - +0.9
     - 0
     - +10.0 at FF
     - 0
     - not routed
     - 21,227
     - grt-2.rst
   * - grt-2
     - 54e02ff (scan restitch in the tree stage) from full-5's placed
       database
     - global route
     - +0.2
     - 0
     - +10.1 at FF
     - 0
     - not routed
     - 21,169
     - grt-2.rst
   * - full-6
     - b182ac3 (release 1.1's flow), every stage from an empty ``build/``
     - GDS, two ECO rounds and sign-off (every check passed but the record
       against release 1.0's; after ``--record``, ``--release`` SIGNOFF PASS),
       every own check passed
     - +23.6 (both modes)
     - 0
     - +10.0 at FF
     - 0
     - 0 (ECO routers 0, one attempt each)
     - 21,171
     - full-6.rst
   * - vt-1
     - 75c2144 Vt recovery on dev-1's final layout (the ECO's database
       taken as given)
     - GDS of the eco_vt variant, not signed off
     - +25.0 (flow's extraction)
     - 0
     - +7.9 at FF
     - not routed again (wires kept)
     - not run
     - 21,250
     - vt-1.rst
   * - vt-2
     - d36a252 Vt recovery on full-6's final layout (the ECO's database
       taken as given)
     - GDS of the eco_vt variant and sign-off (SIGNOFF PASS, 87.50 mW);
       not a release
     - +24.3 (flow's extraction)
     - 0
     - +10.0 at FF
     - not routed again (wires kept)
     - not run
     - 21,171
     - vt-2.rst
   * - views-2
     - dd63750 views and their check on full-6's final layout (the ECO's
       database taken as given)
     - hand-off views and ``make check-views`` (models within -31.5 to
       +1.3 ps of sign-off, the envelope outputs' being the low end); not a
       release
     - +23.6 (full-6's sign-off)
     - 0
     - +10.0 at FF
     - not routed again
     - not run
     - 21,171
     - views-2.rst
   * - clip-1
     - 0b10b43 functional ECO on copies of full-6's results, every cone copied
     - detailed route, stopped by hand (4,454 violations after the first
       pass, 801 nets)
     - not routed
     - not routed
     - +10.0 at FF (estimate)
     - 0
     - 4,454 (stopped)
     - not measured
     - clip-1.rst
   * - clip-2
     - d06689f functional ECO, reply bit and flag built by hand
     - GDS and sign-off (SIGNOFF FAIL: goals, rtl, frozen, electrical,
       record)
     - +3.4
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 21,007 (cells and macros, sign-off)
     - clip-2.rst
   * - clip-3
     - ports read behind their buffers, setup margin 20
     - GDS and sign-off (SIGNOFF FAIL: goals, rtl, frozen, record)
     - +2.7
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 21,007
     - clip-3.rst
   * - clip-4
     - gates placed by drivers and loads, OR3 at x4 (the commit that adds
       its record)
     - GDS and sign-off (SIGNOFF FAIL: goals; rtl, frozen and record open)
     - +2.0
     - 0
     - +10.0 at FF
     - 0
     - 0
     - 21,007
     - clip-4.rst
   * - full-7
     - 1a69db2 (the repaired RTL and the M7 reservation of a third), every
       stage from an empty ``build/``
     - GDS, two ECO rounds and sign-off (SIGNOFF FAIL on the die-area goal
       alone, the die one site wider than the frozen outline); own checks
       pass but the views check (outline, envelope models)
     - +26.9 (both modes)
     - 0
     - +9.8 at FF
     - 0
     - 0 (ECO routers 0, one attempt each)
     - 21,205
     - full-7.rst
   * - full-8
     - 00b6199 (full-7's inputs with the frozen outline), from an empty
       ``build/``
     - detailed route and final report (ECO clock round running when this
       work landed), not signed off
     - +23.1 (flow's final report before the ECO rounds)
     - 0
     - +10.1 at FF (flow's estimate at global route)
     - 0
     - 0
     - 21,194 (global route)
     - full-8.rst
   * - views-3
     - 6bc0be5 the views check with the envelope outputs' reconvergence
       credit, on full-7's views (no layout step)
     - ``check_views.py`` and its broken copy; not a release
     - +26.9 (full-7's sign-off)
     - 0
     - +9.8 at FF
     - not routed again
     - not run
     - 21,205
     - views-3.rst
   * - full-9
     - fec8c2d (full-8's inputs, a comment in the functional SDC), from an
       empty ``build/``
     - GDS, two ECO rounds and sign-off (SIGNOFF FAIL: clocks, slew over
       60 ps at TT on two overloaded leaves; rtl, a 'tool:' row); every own
       check passes
     - +23.1 (both modes)
     - 0
     - +10.0 at FF (functional), +3.4 (scan)
     - 0
     - 0 (ECO routers 0, one attempt each)
     - 21,203
     - full-9.rst
   * - full-10
     - d4251bd (a leaf takes moved registers up to the cluster size),
       full-9's stages up to placement
     - clock tree, stopped by the hold-setup check (setup at SS 0.2 to
       -20.9 ps after hold repair at FF)
     - -20.9 (flow's estimate)
     - -173
     - +10.0 at FF (estimate)
     - not routed
     - not routed
     - not measured
     - full-10.rst
   * - full-11
     - b67be1f (registers past a leaf's cluster size on new leaves),
       full-9's stages up to placement; detailed route on from 17e996f
     - GDS, two ECO rounds and sign-off; make's run failed only on the
       stale clock slew and rtl rows, and the record run without them gave
       SIGNOFF PASS; every own check passes
     - +23.0 (both modes)
     - 0
     - +10.0 at FF (functional), +2.8 (scan)
     - 0
     - 0 (ECO routers 0, one attempt each)
     - 21,206
     - full-10.rst
   * - rtl-1
     - 17e996f, sign-off's rtl check alone on full-7's and full-9's builds
     - full-7 passes (387 s); full-9 fails again with the same points
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - rtl-1.rst

   * - full-12
     - 70d7dee (the record reset on a cut readback, c00c4e9) from an empty
       ``build/``; again from the floorplan at f1224b0 (scan_en bound), from
       global route at 7df8ec8 and from the ECO's clock round at 5de0873
       (scan-mode hold phase)
     - sign-off: SIGNOFF PASS (29 passed), and at --release; the routed layout before the scan-mode hold
       phase failed slack only (hold in scan mode, -11.5 at FF)
     - +26.3
     - 0.0
     - +10.0 functional, +10.0 scan
     - 0 (global route)
     - 0 (ECO routers 0, one attempt each)
     - 21,162
     - full-12.rst
   * - full-13
     - 3a78aec, one ``make signoff`` from an empty ``build/`` (3 h 54 min)
     - sign-off: SIGNOFF PASS (29 passed), and at --release; final netlist
       and parasitics equal to full-12's
     - +26.3
     - 0.0
     - +10.0 functional, +10.0 scan
     - 0 (global route)
     - 0 (ECO routers 0, one attempt each)
     - 21,162
     - full-13.rst
   * - readback-end-1
     - 7df8ec8 RTL, tests/probes/readback_end (the repair bench's run
       rst_readback with the host sequencer's state printed)
     - a fall of ``rst_n`` at 95% of the measured wait (cycle 861) cuts the
       readback; at 99% and 100% (cycles 897, 907) the readback had ended
       25 and 75 ns before alive_ok fell
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - README, open items
   * - lockstep-1
     - 3a78aec RTL, tests/probes/mutant_lockstep (every bench with a copy
       of the RTL carrying sign-off's mutant 96 beside the design)
     - 26 runs, 10,223,747 samples of every output port, none differs; the
       copy's command field differs in 1,468,290 samples, all in IDLE; the
       reply_data copy differs on ahb_hrdata in all 8 control runs
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - lockstep-1.rst

runs/signoff.csv holds the main figures that ``signoff run --record`` wrote
for the latest recorded run, against which sign-off's record check compares later runs.
