=========================================================
restitch-1: scan chains restitched by clock-tree leaf
=========================================================

Run restitch-1 took the placed and tree databases of run holdsplit-grt
(the variant ``holdsplit``, whose tree stage repairs setup only, on full-4's
placement) and restitched their scan chains by clock-tree leaf at commit
607f47a, on 4 threads::

  make restitch restitch-cts restitch-report RESTITCH_SOURCE=<holdsplit-grt results>

``restitch`` runs ``flow/scripts/scan_restitch.tcl`` alone on
holdsplit-grt's ``4_1_cts.odb``. ``restitch-cts`` runs the variant's whole
tree stage again from ``3_place.odb``, with the script sourced just before
the tree stage reads its constraints again for timing repair, which is where
it will sit in ``cts_finish.tcl``. ``restitch-report`` then measures each
database as holdsplit-grt's hold sessions do: setup at SS alone, hold repair
at FF alone with the flow's margin of 10 ps, and the hold buffers by class
(``scripts/hold_buffers.tcl``, FF, flow SDC, placement parasitics). The base
figures are those of holdsplit-grt's own tree database, measured the same way
in this run. Its FF session gave 3,759 hold buffers, as in holdsplit-grt.

Cause
=====

The chains are stitched after global placement, when there is no clock
tree, so consecutive flops of a chain hang on leaf buffers that the tree
builder only picks later. In holdsplit-grt's tree database 3,813 of the
9,465 flop-to-flop hops change leaf. Hold repair at FF alone puts 791 buffers
on those hops, 615 on leaves that meet above their parent buffer and 176 on
sibling leaves, and none on the 5,652 hops within one leaf. The hop table
of the base database shows why. Of the hops between leaves whose capture
flop clocks at least 5 ps before its launch flop, 12 of 310 got a buffer of
their own. Of those whose capture flop clocks later, 138 of 1,286 between
sibling leaves did and 373 of 576 between other leaves.

Fix
===

``scan_restitch.tcl`` traces the chains back from each ``scan_out`` through
the output gates, lockup latches and any repair buffers, and stops on a chain
that is open, loops, passes through another cell or leaves a scan flop off.
It then walks the clock tree of each clock family (clk_dpd and hclk) from its
port. Every branch, the flops below one clock gate or the port, is walked
whole and entered once, and the gates below it come after it. Inside a
branch every subtree is walked whole, and the leaves under one buffer are
walked one after another, each leaf whole. At each step the walk takes the
subtree, leaf or flop with the flop nearest to where it stands. A
synchronizer's two stages stay together, as at placement.

The walk of a family is cut at the lengths of its chains as stitched
(7 x 1,201 and 1,066), and a cut that would split a synchronizer pair moves
the next single flop in front of it. A lockup latch, clocked from the leaf
of the flop before it, goes where the branch changes, on the free sites
nearest that flop. The output gates and port buffers stay where they are,
and each piece of the walk goes to the chain whose output gate is nearest its
tail. The old latches, their nets and any buffer that fed only a scan input
are removed. The script traces the new chains back once more against the
order it meant, rewrites ``scan_chains.txt`` and logs one line::

  [INFO FLW-0904] Restitched 9473 scan flops into 8 chains by clock-tree leaf in 4.1 s: lockup latches 14 -> 14, leaf changes 3813 -> 524.

Results
=======

The tree stage with the restitch took 22 min 19 s, against 22 min 29 s
for holdsplit-grt's, and the restitch 4.1 s of it. The tree itself is
unchanged: the 109 lines that the tree scripts log (FLW-0910 to FLW-0919)
equal holdsplit-grt's.

.. list-table:: Holdsplit-grt's tree database against the tree stage with the restitch
   :header-rows: 1

   * - Figure
     - holdsplit-grt
     - restitch-1
   * - Flop-to-flop hops within one leaf / sibling leaves / other leaves
     - 5,652 / 2,654 / 1,145
     - 8,941 / 456 / 54
   * - Lockup latches
     - 14
     - 14
   * - Scan wire, sum of flop-to-flop distances (um)
     - 22,742
     - 19,615
   * - Hold buffers after FF repair
     - 3,759
     - 3,016
   * - of them on scan shift hops (sibling + other leaves)
     - 791 (176 + 615)
     - 44 (27 + 17)
   * - Setup WNS / TNS at SS before hold repair (ps)
     - +0.5 / 0
     - +0.7 / 0
   * - Setup WNS at FF (ps)
     - +276.2
     - +295.3
   * - Hold WNS at FF after repair (ps)
     - +9.8
     - +10.0
   * - Tree stage design repair: slew violations, buffers in nets
     - 12, 116 in 62
     - 24, 135 in 74
   * - Tree stage setup repair: endpoints, buffers inserted
     - 118, 23
     - 114, 22

The restitch saves 743 hold buffers at FF (20%), 747 of them on scan
shift hops. The other classes moved a little: the SRAM crossings lost 13 and
the input ports 6, while data paths within clk_dpd gained 17 and within
clk_qtr into SRAM 7. The base hops carried 369 buffers that also delayed
another endpoint, against 24 after the restitch, so some short functional
paths that rode on a scan hop's buffers now need their own. That was not
checked path by path. The restitch alone, without the stage's repair after
it, gives 3,016 hold buffers as well.

The checks on both restitched databases (the restitch alone and the tree
stage with it) all ran as they must:

* ``restitch-scan-shift``: the scan shift simulation passes through all
  8 chains (1,201 flops each and 1,066), with 0 mismatches.
* ``restitch-scan-shift-broken``: with one scan input tied low it fails on
  chain 3 alone, 1,225 mismatches there.
* ``restitch-check-floorplan``: every floorplan and scan target passes, and
  the broken copy fails on all nine.
* ``restitch-broken``: the restitch stops on an open chain ("chain 3 is open
  at ...") and on a flop left off its chain ("... is on no chain").
* The standalone runner's legalization moved nothing (0.0 um), so the new
  latches sat on legal sites.

What failed or was not checked
==============================

* Before the tree stage's repair, the new order costs setup. The restitch
  alone leaves SS at -17.5 ps WNS and -32.1 ps TNS, against +0.5 ps and 0.
  Two flops cause it: ``u_datapath.u_input.sample_q[1]`` now drives a
  scan wire 26 um longer, and ``u_datapath.u_combiner.low_total_q[18]``
  lost the buffer that the earlier repair had put between it and its old
  scan input. In the stage, setup repair runs after the restitch and ends at
  +0.7 ps, so setup is met only because the restitch sits before the
  stage's repair.
* Long scan wires break the slew limit before that repair. At SS the
  restitch alone has one tail reaching its output gate, which stayed where
  it was, at 431 ps, and flop outputs that now drive long scan wires at up
  to 394 ps, against the 320 ps limit. The stage's design repair buffered
  them, with 19 buffers more than holdsplit-grt's.
* 44 scan hops still need a hold buffer. Ordering sibling leaves by clock
  arrival would turn their hops' skew negative but the hops between groups
  of siblings positive, and was not tried.
* Only hold at FF alone was measured, as in the variant. The SS hold
  session, global routing, detailed routing and sign-off were not run, and
  the base flow's two-corner hold repair was not tried with the restitch.
* The restitch is not in the base flow. The tree stage would source it in
  ``cts_finish.tcl`` right before the comment "Constraints against the built
  tree", and the script would join the stage's inputs. ``restitch-cts``
  builds that stage from a copy of ``cts_finish.tcl`` in ``build/``.
* Full-4's record put the saving at about 946 on full-2's tree database,
  where the hold repair ran with both corners loaded. Here it is 747 on the
  scan classes at FF alone.
* The classes come from placement parasitics. ``make hold-buffers`` reads
  the final layout and was not run.
