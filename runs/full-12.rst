===============================================================
full-12: the record reset on a cut readback, from an empty folder
===============================================================

full-12 lays out the RTL of commit c00c4e9, which resets the host record when
``rst_n`` cuts the readback after ``hresetn`` short. ``make signoff`` started
at 03:51 UTC on 2026-12-27 in a work tree of commit 70d7dee (RTL, constraints
and flow equal to those of the landing commit; only the repair bench and
documents differ), with ``build/`` linked to the empty folder
``/var/cache/urmia_r17`` and 8 threads pinned. full-11's release run, a CI
dry run and a gate-level run of the repair bench shared the machine during
its first stages.

Synthesis gave 101,390 cells in Yosys's count (full-9: 101,587 from the RTL
before the repair), and the floorplan kept the frozen outline.

First attempt: the tree stage's hold-setup check
-----------------------------------------------

The tree stage stopped the run at 04:46::

    HOLD REPAIR cts fast exit setup_wns 246.9 setup_tns 0.0 hold_wns 7.2 hold_tns 0.0 hold_buffers 2548
    HOLD REPAIR cts slow entry setup_wns -76.7 setup_tns -6064.4 hold_wns 26.9 hold_tns 0.0 hold_buffers 2548
    hold setup check: SS WNS 0.6 -> -76.7 ps, TNS 0.0 -> -6064.4 ps
    hold setup check: FAIL

A timing session on ``cts_hold_fast.odb`` at SS showed every failing path
starting at ``scan_en`` and ending at the SE pin of a register of the hclk
record (``u_host.u_record.detrough[557]``, -76.7 ps). The flow's SDC leaves
``scan_en`` free and times it against clk_dpd, so these paths had the 1 ns
from a clk_dpd edge to the next hclk edge, less 150 ps of hclk uncertainty.
Hold repair at FF had put three buffers (``hold11497``, ``hold11486``,
``hold11498``, 89.5 ps at SS) on the trunk between the port and its input
buffer, for the scan-mode hold of registers that the tree clocks late. In
full-11 the same repair left the trunk bare. Neither sign-off mode has that
crossing: functional mode holds ``scan_en`` at 0, and scan mode runs every
clock at 10 ns with a 2 ns input budget.

Commit f1224b0 bounds the paths from ``scan_en`` to hclk registers at 2 ns
in the flow's SDC alone. The same session with that bound gave a worst setup
slack of +0.6 ps at SS and no negative slack, with +923.3 ps on the path
above. The run started again at 04:48 from the floorplan, whose inputs the
SDC is part of, reusing the synthesis.

State at landing
----------------

The second attempt placed the design by 05:03 and passed the tree stage at
05:34::

    HOLD REPAIR cts fast exit setup_wns 273.4 setup_tns 0.0 hold_wns 9.7 hold_tns 0.0 hold_buffers 2863
    HOLD REPAIR cts slow exit setup_wns -0.5 setup_tns -0.5 hold_wns 28.8 hold_tns 0.0 hold_buffers 2863
    hold setup check: SS WNS -0.5 -> -0.5 ps, TNS -0.5 -> -0.5 ps

Setup at SS after the tree is -0.5 ps in the flow's estimate (full-11:
+0.2), and global route's repair has to recover it. Global route was running
when the work landed. ``4_cts.odb`` and every earlier stage are in the
folder.

What was not done
-----------------

The run was stopped when this work landed, since a stop ends every run, so
full-12 has no routed layout and no sign-off. Its folder keeps every
finished stage, and the flow's content stamps let ``make signoff`` in a
checkout of the landing commit, with ``build/`` linked to that folder, go on
from the first stage that did not finish. The repair bench's new run
rst_readback has run on RTL only.
