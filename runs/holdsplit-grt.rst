=====================================================================
holdsplit-grt: hold repair one corner a session, and a fanout limit
=====================================================================

Run holdsplit-grt took the placed database of run full-4 through the clock
tree and global routing in the flow variant ``holdsplit`` (commit 1d812d8,
``make -o <base 3_place.odb> holdsplit-grt holdsplit-report``, 4 threads).
The reference is run full-4's own tree and global-route databases and logs
of the base variant, read only. The base variant's stages are unchanged, and
the variant stops at global routing.

Cause
=====

The tree stage and the global route stage both load the slow and the fast
corner in one session, and repair hold there. With both corners loaded, the
fast corner's capture arrival of each divided clock takes slow-corner delays
from the clk_dpd port up to the divider gate. Crossings into clk_qtr and
clk_half then show hold misses that neither corner shows alone, and the
sign-off command, which times one corner at a time, never sees them. Most of
the surplus buffers sit on the capture packers' paths into the SRAM
``wd_in`` pins.

The corners are defined when a session reads its libraries, from
``CORNERS``, so one session cannot drop a corner. The variant therefore keeps
design repair and setup repair in each stage's two-corner session and
repairs hold afterwards in sessions of their own:

1. The stage itself, with its timing repair held to ``-setup``
   (``holdsplit_cts.tcl`` sources ``cts_finish.tcl`` unchanged, so the port
   hold guard, the margins and the ``test_mode`` handling stay as they are;
   ``holdsplit_route_setup.tcl`` does the same for global routing).
2. SS alone, measuring setup only.
3. FF alone, hold repair.
4. SS alone, hold repair, then the setup check.

Each session loads the stage's written SDC, in which the port hold guard is
a ``-reference_pin`` input delay, so each corner measures it from its own
clock arrival. The sessions on the global-routed database estimate global
route parasitics and route incrementally after legalization, as the stage
does. The setup check fails when the SS worst setup slack after step 4 lies
more than 5 ps below that of step 2, or TNS more than 50 ps below.
``make holdsplit-setup-check-broken`` ran once and failed as it must on a
summary that lost 22 ps::

  holdsplit setup check: SS WNS 10.0 -> -12.0 ps, TNS 0.0 -> -40.0 ps
  holdsplit setup check: FAIL

The fanout limit is a ``set_max_fanout 64`` in the variant's SDC, which reads
the flow SDC and adds the limit. The tree stage's design repair reads it, and
global routing's reads it from the SDC that the tree stage writes. In full-4's placed database 50 signal nets had
more than 64 loads, the largest 105. The nets that broke the slew limit once
routed had 86 loads (full-2) and 105 (full-3). A limit of 48 would have
touched 204 nets and one of 32 would have touched 588. Their slews were not
looked at.

Results
=======

The clock tree came out the same as full-4's. All 109 lines that the tree
scripts log (FLW-0910 to FLW-0919) are equal in the two stage logs. The
tree stage's design repair found the 50 fanout violations::

  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0035] Found 50 fanout violations.
  [INFO RSZ-0038] Inserted 116 buffers in 62 nets.

The hold sessions of the tree stage read::

  HOLDSPLIT cts slow entry setup_wns 0.5 setup_tns 0.0 hold_wns -86.1 hold_tns -14271.8 hold_buffers 0
  HOLDSPLIT cts fast entry setup_wns 276.2 setup_tns 0.0 hold_wns -80.7 hold_tns -27668.1 hold_buffers 0
  [INFO RSZ-0032] Inserted 4089 hold buffers.
  HOLDSPLIT cts slow entry setup_wns 0.5 setup_tns 0.0 hold_wns 27.9 hold_tns 0.0 hold_buffers 3759
  [INFO RSZ-0033] No hold violations found.

At global route the stage's own metrics, taken with both corners loaded
before the hold sessions, gave a hold WNS of -90.5 ps and a TNS of
-2,076 ps. FF alone read the same database at -1.2 ps (147 endpoints under
the 10 ps margin, 145 buffers), and SS alone at +14.6 ps.

The table compares the two global-routed databases. Timing, slew and fanout
come from ``holdsplit-report`` (``flow/scripts/grt_report.tcl``), one corner
a session with global route parasitics and the flow SDC that the stage
wrote. Buffer counts come from the stage logs (inserted) and from the
databases (instances named ``hold<N>``).

.. list-table:: Run full-4 (base) against holdsplit-grt at global route
   :header-rows: 1

   * - Figure
     - full-4
     - holdsplit-grt
   * - Hold buffers inserted at the tree stage (log)
     - 5,541
     - 4,089 at FF, 0 at SS
   * - Hold buffers in the tree database
     - 5,182
     - 3,759
   * - Hold buffers inserted at global route (log)
     - 141
     - 145 at FF, 0 at SS
   * - Hold buffers in the global-routed database
     - 5,313
     - 3,893
   * - Design repair buffers, tree stage and global route
     - 25 and 9
     - 116 and 60
   * - Standard cells without tap cells
     - 103,430
     - 102,124
   * - Design area, macros included (um\ :sup:`2`)
     - 21,316
     - 21,243
   * - Setup WNS / TNS at SS (ps)
     - +0.1 / 0
     - +0.4 / 0
   * - Hold WNS / TNS at FF (ps)
     - +10.0 / 0
     - +10.0 / 0
   * - Hold WNS / TNS at SS (ps)
     - +27.9 / 0
     - +27.9 / 0
   * - Setup WNS at FF (ps)
     - +284.2
     - +283.3
   * - Global route overflow
     - 0
     - 0
   * - Worst slew at SS / FF, limit 320 ps (ps)
     - 250.4 / 231.2
     - 255.0 / 215.3
   * - Slew and capacitance violations at SS and FF
     - 0
     - 0
   * - Signal nets above 64 loads (largest)
     - 47 (105)
     - 0 (64)

The split saves 1,423 hold buffers in the tree database (27%) and 1,420 at
global route. Design repair added 91 buffers more than in full-4 at the tree
stage, for the 50 fanout violations (both runs had 12 slew violations
there), and 51 more at global route.
The design area falls by 73 um\ :sup:`2`. Setup at SS did not move in either
hold pass (+0.5 ps before and after at the tree stage, +0.4 ps at global
route). No signal net has more than 64 loads, where full-4's largest had 105.

.. list-table:: Hold buffers of the global-routed databases by class, and the worst FF hold slack through them (ps)
   :header-rows: 1

   * - Class
     - full-4
     - holdsplit-grt
     - Worst slack, full-4
     - Worst slack, holdsplit-grt
   * - clk_dpd into clk_qtr, into SRAM
     - 3,476
     - 2,443
     - 61.1
     - 23.6
   * - scan shift, distant and sibling leaves
     - 891
     - 898
     - 10.2
     - 10.2
   * - input ports
     - 444
     - 436
     - 30.0
     - 30.0
   * - output ports
     - 131
     - 0
     - 158.1
     - no buffer
   * - clk_dpd into clk_qtr and clk_half registers
     - 220
     - 3
     - 54.2
     - 20.7
   * - within one clock, and out of clk_qtr or clk_half
     - 151
     - 113
     - 11.6
     - 11.6
   * - total
     - 5,313
     - 3,893
     -
     -

The classes come from ``scripts/hold_buffers.tcl`` run on each
global-routed database at FF with the flow SDC and placement parasitics
(the script reads no global route parasitics), 7 to 9 minutes a database.
Of the 1,420 buffers saved, 1,033 were on the packers' paths into the SRAM
``wd_in`` pins, 217 on crossings into clk_qtr and clk_half registers and 131
on the envelope outputs, which needed none at FF alone. The scan and
input-port classes barely moved (+7 and -8). The worst hold slack
through the SRAM class fell from 61.1 to 23.6 ps, and that is the margin
that detailed routing and extraction will eat into.

The tree stage took 22.5 minutes and global routing 14.7 minutes on 4
threads; the three hold sessions took about 2.5 minutes at each stage.

What failed or was not checked
==============================

* Detailed routing, extraction, the ECO rounds and sign-off were not run, so
  the hold and slew margins of the routed layout are unknown. The hold
  analysis of full-2 (run full-3's record, Hold buffers) put about 36 ps of
  each SRAM ``wd_in`` pin's repair down to the two-corner session. The routed
  SRAM pins lose that surplus here, and how much margin they keep at FF was
  not measured.
* Output ports have no hold guard. The envelope outputs are timed against
  env_clk, a divided clock, and lost all 131 of their hold buffers here. At
  global route they keep at least the 10 ps margin at FF. Their routed hold
  was not measured. The input ports keep their 20 ps guard.
* The FF hold pass cannot see SS setup. The check compares only the worst
  slack and the TNS, so a path that loses slack and stays positive passes.
* Global routing's design repair found 30 slew violations here, against 6
  in full-4, and added 60 buffers. The cause was not looked into.
* The hold passes after global routing run after the stage's antenna repair,
  and the antenna check was not run again.
* The stage logs count more hold buffers than the databases hold (4,089
  against 3,759 added at the tree stage, 145 against 134 at global route, and
  5,541 against 5,182 in full-4). The difference was not explained.
* The classification above reads placement parasitics on global-routed
  databases. ``make hold-buffers`` itself reads the final database with
  extracted parasitics and was not run.
* Full-4's tree and global route stages ran on 8 threads, these on 4.
  Full-4 reused those stages from full-3, so its stage logs name full-3's
  folder.
* The stages ran at commit 1d812d8. Commit dd899c9 then passed the fanout
  limit on the variant's command lines instead of exporting it (the same
  value), printed the report's slew slack in ps (it had come out scaled by
  10\ :sup:`12`) and renamed a procedure. The stages were not run again at
  dd899c9. ``holdsplit-report`` was, and gave the figures of the table again,
  with slew slacks of 69.6 and 88.8 ps (full-4, SS and FF) and 65.0 and
  104.7 ps (holdsplit-grt).
