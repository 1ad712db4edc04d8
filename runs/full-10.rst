===========================================================
full-10 and full-11: the tree stage without overloaded leaves
===========================================================

Both runs start from run full-9's synthesis, floorplan and placement, copied
from its folder into ``/var/cache/urmia_r16`` (every flow folder but the
views and sign-off's reports), and rerun the clock tree stage and everything
after it, because its inputs changed. ``make signoff`` ran in a work tree of
branch ``leaf-cap``, 8 threads pinned, beside our other jobs on the
remaining cores.

full-10: a leaf takes moved registers only up to the cluster size
=================================================================

Commit d4251bd, started at about 20:41 UTC on 2026-12-26 and stopped at
21:02. The register levelling let a leaf take moved registers only while it
had fewer than 20 clock sinks, and left the others where they were::

    [INFO FLW-0917] net222: 15 of 744 registers moved to a leaf within 10 ps of the median 305.2 ps
    [INFO FLW-0917] clk_dpd_root: 6 of 4608 registers moved to a leaf within 10 ps of the median 298.0 ps
    HOLD REPAIR cts fast exit setup_wns 256.2 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 2917
    HOLD REPAIR cts slow entry setup_wns -20.9 setup_tns -173.1 hold_wns 22.4 hold_tns 0.0 hold_buffers 2917
    hold setup check: SS WNS 0.2 -> -20.9 ps, TNS 0.0 -> -173.1 ps
    hold setup check: FAIL

No register of ``u_ctrl.u_copy.gated_clk`` moved, since every leaf in line
with its median was full. The registers left more than 20 ps off their
tree's median made hold repair at FF cost 20.9 ps of setup at SS, and the
tree stage's hold-setup check stopped the run, as it is meant to.

full-11: the registers past a leaf's cluster size go to new leaves
==================================================================

Commit b67be1f, started at 21:03. Each moving register goes to its nearest
leaf in line with the median, nearest first while that leaf has fewer than
20 sinks; the rest go, in groups of at most 20 sorted by x, to new BUFx16f
leaf buffers (``clock_leaf_split_N``) fed from the net that feeds the leaf's
own buffer and placed at the middle of their registers::

    [INFO FLW-0917] u_ctrl.u_copy.gated_clk: 52 of 897 registers moved to a leaf within 10 ps of the median 408.0 ps, 5 new leaves
    [INFO FLW-0917] net222: 44 of 744 registers moved to a leaf within 10 ps of the median 305.2 ps, 5 new leaves
    [INFO FLW-0917] clk_dpd_root: 45 of 4608 registers moved to a leaf within 10 ps of the median 298.0 ps, 5 new leaves
    HOLD REPAIR cts fast exit setup_wns 290.7 setup_tns 0.0 hold_wns 10.0 hold_tns 0.0 hold_buffers 2889
    HOLD REPAIR cts slow exit setup_wns 0.2 setup_tns 0.0 hold_wns 23.2 hold_tns 0.0 hold_buffers 2889
    hold setup check: SS WNS 0.2 -> 0.2 ps, TNS 0.0 -> 0.0 ps

The tree stage ended at 21:23 with setup at SS where full-9's stood
(+0.2 ps in the flow's estimate) and 2,889 hold buffers (full-9: 2,863). On
its database (``4_cts.odb``) the most loaded leaf nets have 21 clock pins
and span at most 9.5 x 11.1 um; on full-9's they had 92, 77, 41, 37, 33 and
30, the largest spanning 39.7 x 11.1 um (an odb count of the input pins of
every leaf net).

After the tree, global route ended with 0 overflow on every layer (after the
router's extra iterations, which full-9 did not need) and setup at SS at
+0.6 ps in the flow's estimate (full-9: +0.7), with 2,918 hold buffers, and
its hold-setup check passed (SS WNS 0.6 to 0.6 ps). Detailed route started
at 21:33; its first iteration left 25,938 violations (full-9: 26,342).

State at landing
----------------

STATE_AT_LANDING

What was not done
-----------------

full-11 has no final layout, no clock slew figure from sign-off and no
sign-off. Its folder keeps every finished stage, and the flow's content
stamps let ``make signoff`` in a checkout of this commit continue from the
last stage that finished. The flow has no clock slew check of its own, so
the slew at TT will first be measured by the sign-off command.
