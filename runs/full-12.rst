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

State at landing
----------------

At 04:08 the run was in global placement (stage 3). This section is brought up to date at landing.

What was not done
-----------------

The run was stopped when this work landed, since a stop ends every run, so
full-12 has no routed layout and no sign-off. Its folder keeps every
finished stage, and the flow's content stamps let ``make signoff`` in a
checkout of the landing commit, with ``build/`` linked to that folder, go on
from the first stage that did not finish. The repair bench's new run
rst_readback has run on RTL only.
