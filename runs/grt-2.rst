=====================================================================
grt-1, grt-2: the flow of release 1.1 through global routing
=====================================================================

Runs grt-1 and grt-2 took run full-5's placed database through the tree
stage and global routing of the base flow, 8 threads, to test two changes
before the release run: grt-1 at commit 3affc4f (the tree stage sizes every
buffer that its design repair adds for 216 ps of slew, run fanout-1), and
grt-2 at commit 54e02ff (the tree stage also restitches the scan chains by
clock-tree leaf, run restitch-1). Each ran ``make grt grt-report`` in a clean
clone, and grt-2 also ``make scan-restitch-broken``. The reference is run
dev-1, which ran the same placed database through commit d7f95d0. Neither
run went on to detailed routing.

Results
=======

The tree stage of grt-2 restitched the chains in under 4 s::

  [INFO FLW-0904] Restitched 9473 scan flops into 8 chains by clock-tree leaf in 3.8 s: lockup latches 14 -> 14, leaf changes 3813 -> 524.

``make scan-restitch-broken`` passed: the restitch stopped on the open chain
and on the flop left off its chain, as it must.

.. list-table:: Tree stage and global routing, full-5's placed database
   :header-rows: 1

   * - Figure
     - dev-1 (d7f95d0)
     - grt-1 (3affc4f)
     - grt-2 (54e02ff)
   * - Slew / fanout violations found by the tree stage's repair
     - 12 / 50
     - 12 / 50
     - 24 / 50
   * - Buffers of the tree stage's design repair (nets)
     - 116 (62)
     - 116 (62)
     - 135 (74)
   * - New buffers sized for routing
     - none
     - 32
     - 33
   * - Hold buffers inserted at FF, tree stage / global route
     - 4,089 / 145
     - 4,089 / 147
     - 3,376 / 51
   * - Slew violations found by global routing's repair (buffers)
     - 30 (60)
     - 3 (6)
     - 3 (6)
   * - Hold buffers in the global-routed database
     - 3,893
     - 3,894
     - 3,054
   * - Cells without tap cells (``grt-report``)
     - 102,124
     - 102,075
     - 101,277
   * - Setup WNS at SS after the hold sessions (ps)
     - +0.4
     - +0.9
     - +0.2
   * - Hold WNS at FF / SS (ps)
     - +10.0 / +27.9
     - +10.0 / +27.9
     - +10.1 / +31.9
   * - Worst slew slack at SS / FF (ps)
     - not taken
     - 69.6 / 104.7
     - 69.6 / 101.9
   * - Signal nets above 64 loads
     - 0
     - 0
     - 0

The dev-1 cell count is that of run holdsplit-grt, whose buffer counts and
slacks in this table are the same as dev-1's; it was not counted on dev-1's
own database. The restitch takes 839 hold buffers off the global-routed
database, and the long scan wires that it leaves at chain ends add 12 slew
violations and 19 buffers to the tree stage's design repair. SS setup at
global route is +0.2 ps, met, and above the detailed-route gate of -50 ps.

A netlist written from grt-2's global-routed database (``write_verilog``
without the physical-only cells, in a session run by hand) passes the scan
shift simulation through all 8 chains with the chain order that the tree
stage wrote::

  chain 7: 1066 flops, 2402 bits compared, 0 mismatches
  SCAN PASS: 8 chains, 2402 bits each

``scripts/check_floorplan.tcl`` passes on the same database (scan_flops:
9,473 scan flops; scan_exclusion: 14 cells off scan; SLVT 16,727 of
101,277). The broken runs of these two checks were not repeated on it; they
failed as they must in runs restitch-1 and dev-1.
