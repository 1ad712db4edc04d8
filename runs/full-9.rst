=====================================================================
full-9: release 1.1.1 on the frozen outline, from an empty folder
=====================================================================

``make signoff`` ran in a work tree of commit fec8c2d with ``build/`` linked to
an empty folder (``/var/cache/urmia_r15``), from 17:14 to 21:00 UTC on
2026-12-26, 8 threads pinned to cores of their own for every flow stage. Its
RTL, constraints and flow are run full-8's (commit 00b6199, the frozen core)
with a comment added to the functional SDC, which reruns the floorplan and
everything after it. ``signoff run --record`` ran beside its sign-off command
on the other cores, with its own ``--out``.

.. image:: layout_full-9.png

The picture is the final layout after the ECO rounds
(``flow/scripts/layout_image.tcl`` on the ``eco`` variant's ``6_final.odb``,
scaled to 800 pixels): cells in grey, macros in black, M7 wires in red, with
M1 to M6, M8 and M9 hidden.

Stages
======

Times are those of the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis
     - 17:14 to 17:18
     - the netlist of full-7 and full-8: ``1_2_yosys.v`` differs from
       full-7's only in the source-path attributes of four clock gates
   * - floorplan
     - to 17:20
     - ``Outline: derived core 200.232 x 200.340 um, kept at the frozen
       200.178 200.340 um``; ``Outline: core 200.178 x 200.340 um, die
       204.498 x 204.660 um, aspect 1.001, utilization 52.0%``; ``M7
       reservation: 6 bands of 178 tracks, 1068 of 3195 tracks``
   * - placement and scan stitching
     - to 17:34
     - 9,510 scan flops in 8 chains, 14 lockup latches
   * - clock tree, restitch, design repair, hold one corner a session
     - to 17:56
     - register levelling moved 72 of 897 registers of
       ``u_ctrl.u_copy.gated_clk``, 48 of 744 of clk_half and 71 of 4,608
       of clk_dpd (full-7: 18 of 1,062 of the correlator's clock); restitch
       by leaf, leaf changes 3,718 to 522; FF alone brought hold to +10.0 ps
       with 2,863 hold buffers, SS alone added none
   * - global route and its repairs
     - to 18:05
     - setup +0.7 ps at SS in the flow's estimate
   * - detailed route, fill, final report
     - to 18:52 (detailed route to 18:46)
     - ``router check: no markers`` (26,342, 2,843, 1,726, 27, 1, 1 and 0
       violations after each iteration, as in full-8)
   * - ECO clock round (variant ``eco_clock``)
     - to 19:23
     - 3 delay buffers (``clkbuf_leaf_141_clk_dpd``,
       ``u_capture.u_ram_fb.u_macro``, ``g_tap[0].u_tap/u_read_back_gate``),
       predicted clock figures 82.5 to 66.7 ps at worst; ``eco route check:
       no markers on 6 rerouted nets``
   * - ECO timing round (variant ``eco``) and GDS
     - to 20:01
     - 38 new or resized cells; ``eco route check: no markers on 76 rerouted
       nets``
   * - our own checks beside the sign-off command, then the views
     - 20:01 to 21:00 (the sign-off command to 20:29)
     - see below; ``make signoff`` failed

Sign-off
========

From ``make signoff``::

    PASS  crossings    10 of 10 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 284 s
    PASS  slack        42 of 42 items passed, 819 s
    FAIL  clocks       26 of 28 items passed, 1416 s
            fail slew/func/TT: 182.16 ps (at most 60), u_ctrl.u_copy.detrough[549]$_SDFFE_PP1P_/CLK; 127 of 9538 pins over
            fail slew/scan/TT: 182.16 ps (at most 60), u_ctrl.u_copy.detrough[549]$_SDFFE_PP1P_/CLK; 127 of 9538 pins over
    PASS  drc          3 of 3 items passed, 1564 s
    FAIL  rtl          4 of 6 items passed, 1696 s
            fail outputs: 2 of 82 outputs differ from the RTL: ahb_hreadyout, ahb_hresp
            fail registers: 2443 of 9499 registers' next states differ from the RTL: u_correlator.window[1][0], ...
            note: 72 registers of the RTL have no partner: u_datapath.sample_line[2][16], u_datapath.sample_line[2][0], ahb_hrdata[30], ahb_hrdata[29], ahb_hrdata[28] and 67 more
            note: 76 registers of the final netlist have no partner: g_tap[0].u_tap.u_bus_gate, g_tap[1].u_tap.u_bus_gate, g_tap[1].u_tap.u_read_back_gate, g_tap[2].u_tap.u_bus_gate, g_tap[2].u_tap.u_read_back_gate and 71 more
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row urmia_dpd:goals:die_area_um2: remove the row
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL urmia_dpd (not signed off): 26 passed; failed: rtl, clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The die-area goal is met (41,853 um\ :sup:`2` with the frozen die), so the
goals check failed only on its pending row, which is now removed. The record
run beside it (own ``--out``, 20:01 to 20:29) gave the same three failures
and wrote this run's figures to runs/signoff.csv at 20:29:18, 23 s before the
sign-off command of ``make signoff`` judged the record, so that record check
compared full-9's figures with themselves. Against release 1.1's record, a
later sign-off run of this build (below) failed the record check on one
figure::

    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 5198, recorded as 5126 (within 0.02)

The repaired RTL adds those endpoints (full-7 has the same 5,198). The
record of this run, written by ``signoff run --record``, is committed as
runs/signoff.csv, so that later runs of release 1.1.1 are compared with it.

Sign-off with the pending rows
------------------------------

With the rows for clocks and rtl in signoff/pending, the die-area row removed
and full-9's record in runs/signoff.csv, the sign-off command ran again on
this build from the main checkout (own ``--out``, 21:32 to 22:02, 7 cores
beside run full-11)::

    OPEN  rtl          4 of 6 items passed, 1810 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN urmia_dpd (not signed off): 27 passed; open: rtl, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The run before it (about 20:54 to 21:25, with release 1.1's record) is the one whose
record check failed on the excepted endpoints.

Clock slew
----------

127 clock pins of two leaf nets are over the 60 ps that sign-off allows at TT
(182.2 ps worst at TT, 183.9 at SS, 188.7 at FF): 70 registers on
``clknet_leaf_27_u_ctrl.u_copy.gated_clk`` (92 clock sinks) and 57 on
``clknet_leaf_141_clk_dpd`` (77 sinks). Each is driven by one BUFx16f, and
their routed wires are 133 and 117 um long (M2 54 and 59 um, M3 60 and
57 um), 23.0 and 18.2 fF against a median of 3.6 fF over the leaf nets. In
full-7 the same two nets had 5.2 and 3.5 fF, and no clock pin was over
41 ps. The wires were already that long in the base variant's routing, before
either ECO round.

The cause is the tree stage's register levelling (``level_registers`` in
flow/scripts/cts_finish.tcl). It moves each register more than 20 ps off its
tree's median to the nearest leaf within 30 um whose mean arrival is in line
with the median, and it had no limit on that leaf's load. On this placement
it moved 191 registers (full-7: 18), and where one leaf was the only one in
line, most of them went to it. The tree builder's clusters are at most 20
registers within 30 um (flow/cts.mk), and a leaf of 92 sinks spread over
40 x 11 um breaks the reason for that limit. Commit d4251bd lets a leaf take
moved registers only while it has fewer sinks than the cluster size; run
full-10 (runs/full-10.rst) builds that flow.

The flow has no clock slew check of its own at TT, and none of its reports
caught the two nets. The skew and insertion figures stayed within their
targets (below).

RTL check
---------

The rtl check fails on this final netlist, in the run of ``make signoff`` and
again alone (``signoff run --only rtl``, own ``--out``, 281 s, the same
figures). It leaves 72 registers of the RTL and 76 of the netlist without a
partner, the slave's ``ahb_hrdata`` among them (``ahb_hrdata[0]`` in the RTL
against ``u_host.u_slave.ahb_hrdata[0]`` in the netlist), and then reports the
outputs ``ahb_hreadyout`` and ``ahb_hresp`` and 2,443 registers as differing.
The same check passed on full-7's final netlist, which comes from the same
synthesized netlist (``1_2_yosys.v`` differs only in four source-path
attributes), and the equiv check proves full-9's final netlist equal to that
synthesized netlist. The RTL is unchanged since full-7. The repair bench's
seven runs, which drive ``ahb_hreadyout`` and ``ahb_hresp`` through every
repaired case, pass on full-9's final netlist. The row that stands for it in
signoff/pending starts with 'tool:', and equiv with full-7's rtl run stands
in. The same figures (72 and 76 registers without a partner) are those of the
release 1.2 ECO's tool row.

.. list-table:: Figures of sign-off
   :header-rows: 1

   * - Figure
     - full-7
     - full-9
   * - Setup WNS at SS, both modes (ps)
     - +26.9
     - +23.1
   * - Hold WNS at FF / SS (ps)
     - +9.8 / +27.8 (both modes)
     - FF: +3.4 in scan mode (``hresetn`` to
       ``u_clock_reset.hresetn_level``), +10.0 in functional mode; SS: +17.2
       in scan mode (the same path), +27.6 in functional mode
   * - Die (um) and area (um\ :sup:`2`)
     - 204.552 x 204.660, 41,863.6
     - 204.498 x 204.660, 41,852.6
   * - Routed wire (um)
     - 483,107
     - 487,142
   * - Power at TT (mW), static IR drop VDD / VSS
     - 87.89, 2.76%
     - 87.81, 2.76% / 2.66%
   * - SLVT share
     - 13.0% (13,149 of 101,367)
     - 13.0% (13,194 of 101,372)
   * - Coverage of lines / branches, all benches (main bench alone)
     - 99.3% / 98.5% (98.5% / 97.0%)
     - 99.3% / 98.5% (98.5% / 97.0%)
   * - Mutants caught, main bench / control set
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20

Our own checks
==============

From ``make signoff``, each own check passed and failed on its broken input,
but the views check (below)::

    ECO TIMING after func slow setup 23.1 tns 0.0 failing 0 hold 27.6 tns 0.0 failing 0
    ECO TIMING after func fast setup 314.1 tns 0.0 failing 0 hold 10.0 tns 0.0 failing 0
    ECO TIMING after scan fast setup 4571.8 tns 0.0 failing 0 hold 3.4 tns 0.0 failing 0
    eco timing check failed on both broken tables, as it must
    SCAN PASS: 8 chains, 2410 bits each
    scan shift failed on the broken chain alone, as it must
    PASS utilization: 52.9% of a 200.18 x 200.34 um core, die aspect 1.001
    PASS m7_reservation: 6 bands, 1068 of 3195 M7 tracks (33.4%)
    check_floorplan failed on every fault of the broken copy, as it must
    hold setup check failed on the broken summary, as it must
    scan restitch stopped on both broken chains, as it must
    XCHECK PASS
    repair: PASS
    repair broken: reset_low failed with the D input of hresetn_level tied high, as it must
    PASS skew      clk_dpd  67.2 across its sinks, target 80
    PASS skew      clk_qtr  60.8 across its sinks, target 80
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 34.2 (...), target 80
    PASS crossing  clk_dpd-clk_qtr     2253 register pairs, worst skew 65.5 (...), target 80

Insertion at SS is 297.8 ps for clk_dpd (target 350), 277.9 for clk_half and
322.2 for clk_qtr (target 420); skew at SS is clk_half 36.4 and hclk 33.9 ps.
``make repair-gates`` ran the repair bench's seven runs on this run's final
netlist as part of ``make signoff``.

The views check of ``make signoff`` (the check of commit fec8c2d, with its
fixed -33 ps allowance on the envelope outputs) passed every part on this
layout, the outline included, and failed on every fault of the broken copy::

    PASS outline: LEF and GDS against the frozen die of 204.498 x 204.66 um (41853 um2, goal at most 41853)
    PASS liberty SS: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed (-33 to +2 ps against the forwarded clock), -25.4 to +1.2 ps measured
    PASS liberty FF: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed (-33 to +2 ps against the forwarded clock), -17.3 to +0.6 ps measured
    check_views: all checks passed

``make check-views check-views-broken`` ran again at 21:05 with the check of
commit 6bc0be5 (run views-3), in the main checkout linked to this run's
folder. Every part passed, and the broken copy failed on each of its 23
faults::

    PASS liberty SS: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed; on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit of 26.6 to 26.6 ps, -0.0 to +1.2 ps measured
    PASS liberty FF: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed; on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit of 17.8 to 17.8 ps, -0.0 to +0.6 ps measured
    check_views: all checks passed
    check_views failed on every fault of the broken views, as it must

The credit is 26.6 ps at SS and 17.8 ps at FF on this tree, on each of the
four envelope outputs that the check compares (``env_data[1]``,
``env_data[3]``, ``env_data[8]``, ``env_valid``). Of those, the least model
slack is ``env_data[8]``'s hold at FF: 19.8 ps in the early model, 37.1 ps
in sign-off.

What failed or was not checked
==============================

* Sign-off's clocks check, on the slew of 127 clock pins (see Clock slew).
  The fix is committed (d4251bd) and not yet run to sign-off.
* Sign-off's rtl check, on registers that it does not partner (see RTL
  check); a 'tool:' row.
* ``signoff run --release`` was not run: the release bars cannot pass with
  checks open.
* The hold slack of +3.4 ps at FF in scan mode is on the ``hresetn`` pin's
  path into the slave's new sample flop, under the flow's 10 ps margin and
  above the specification's 0. The flow's ECO timing round reported it
  before and after its repair (``hold 3.4``).
* ``make hold-buffers`` and ``make path-report`` were not run on this layout.
* ``signoff run --record`` ran in the same checkout as ``make signoff`` and
  rewrote runs/signoff.csv before that run's sign-off judged its record, so
  the record check of ``make signoff`` proves nothing here (see Sign-off). A
  record run belongs in a checkout of its own.
