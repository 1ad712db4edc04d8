=======================================================================
views-3: the envelope outputs' models against sign-off less its credit
=======================================================================

Run views-3 checked the hand-off views of run full-7's final layout with the
view check of commit "View check: the envelope outputs' models against
sign-off's slack less its clock reconvergence credit" (branch ``views-crpr``).
In full-7 the check's liberty item failed at SS: the envelope outputs' models
gave up to 42.3 ps less slack than sign-off, against a fixed allowance of
-33 ps that run views-2 had derived from full-6's tree.

What was run
============

On 2026-12-26, 4 threads a session, one corner loaded:

* ``scripts/check_views.tcl`` in its netlist step (``DPD_VIEW_STEP=sdc``) on
  full-7's views (``urmia_dpd.v``, ``urmia_dpd_SS.spef`` and ``_FF``, the
  functional SDC of each corner), which now also writes the outputs' slacks
  with clock reconvergence pessimism removal turned off
  (``sdc_func_SS.tsv.nocrpr``). The other sessions' slack files (scan mode,
  models) were full-7's own, copied.
* ``scripts/check_views.py`` with the arguments of ``make check-views``,
  against full-7's sign-off reports.
* ``scripts/break_views.py`` on full-7's views, the two sessions of the broken
  check (netlist and model at SS, functional) and the check with
  ``--corners SS --modes func``, as ``make check-views-broken`` runs them.
* The check again with ``sdc_func_SS.tsv.nocrpr`` moved away.

Results
=======

The credit is the same on every path to a port: 43.4 ps at SS on
``env_data[0]`` to ``env_data[3]``, ``env_data[10]`` and ``env_data[11]``,
whose registers hang on the same last clock buffer (``clkbuf_leaf_13``) as the
``env_clk`` output driver, and 32.2 ps on ``env_data[4]`` to ``env_data[9]``
and ``env_valid``; 29.0 and 20.7 ps at FF. Less that credit, the envelope
outputs' models differ from sign-off by exactly what the other outputs' do::

  PASS liberty SS: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed; on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit of 32.2 to 43.4 ps, +0.0 to +1.2 ps measured
    env_data[3]      setup model    874.4  sign-off    916.6  difference   +1.2 ps  (forwarded clock, after a reconvergence credit of 43.4 ps)
    env_data[1]      hold  model     19.9  sign-off     62.2  difference   +1.2 ps  (forwarded clock, after a reconvergence credit of 43.4 ps)
  PASS liberty FF: 57 port slacks of the late and early models against sign-off's, -2 to +2 ps allowed; on the ports timed against the forwarded clock, sign-off's slack less its reconvergence credit of 20.7 to 29.0 ps, -0.0 to +0.6 ps measured
    env_data[1]      hold  model      0.3  sign-off     28.7  difference   +0.5 ps  (forwarded clock, after a reconvergence credit of 29.0 ps)

The outline item still fails on full-7's die (204.552 um wide, one site over
the frozen 204.498 um), so the check as a whole fails on full-7.

The broken copy now also has ``env_data[3]``'s early clock-to-output delays
10 ps shorter at SS. The check failed on it, and on each of the other 22
faults::

  env_data[3]      hold  model     29.2  sign-off     81.4  difference   -8.8 ps  (forwarded clock, after a reconvergence credit of 43.4 ps)

With the file of slacks without the removal missing, the liberty item failed
at SS (``no file .../sdc_func_SS.tsv.nocrpr``).

What it means
=============

The fixed allowance measured the tree, not the models: the models of the
envelope outputs carry no reconvergence credit, as no Liberty arc can, and
otherwise follow sign-off as closely as every other port. The check now holds
them to -2 to +2 ps of sign-off less the credit measured on the layout under
check, which is tighter than the old -33 ps wherever the credit is smaller
(20.7 to 32.2 ps on full-7). The margin it costs an integrator is real: the
model leaves ``env_data[1]`` 0.3 ps of hold slack at FF, where sign-off gives
28.7 ps.
