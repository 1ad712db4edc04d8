==========================================
full-4: crossing paths and crossing skew
==========================================

``make crossing-report`` and ``make skew-report`` of run full-4, the release
run (runs/full-4.rst), on the ECO variant's final database with the flow's
extracted parasitics, one corner per session, OCV from the SDC. No path among
clk_dpd, clk_half and clk_qtr is false or unconstrained, and every exception
carries its reason from the SDC. ``make crossing-report-broken`` failed on its
damaged SDC as it must. The full lists stay in ``build/flow/crossings/``.

Crossing paths
==============

Slack in ps, setup and hold at the session's corner, per launch and capture
clock and class. The exceptions are the shadow write bus (lines 121 and 123
of the functional SDC) and the shadow read-back and capture words (129 to
140).

::

    Crossing paths: urmia_dpd_func.sdc, corner slow, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle         744      1226       116.5       744       167.1
    clk_dpd  clk_qtr  multicycle           336       400      2444.3       336       119.7  urmia_dpd_func.sdc:129 urmia_dpd_func.sdc:131 urmia_dpd_func.sdc:138 urmia_dpd_func.sdc:140
    clk_dpd  clk_qtr  single-cycle        1354      1354       115.7      1354       179.8
    clk_half clk_dpd  single-cycle          12        12       752.6        12        62.2
    clk_half clk_qtr  single-cycle           1         1      1215.6         1       531.9
    clk_qtr  clk_dpd  multicycle           138       138      2568.0       138        64.8  urmia_dpd_func.sdc:121 urmia_dpd_func.sdc:123
    clk_qtr  clk_dpd  single-cycle         228       356       268.7       228        98.2
    clk_qtr  clk_half single-cycle         171      3043       636.3       171       170.3
    Endpoints reached from another synchronous clock: 2979; endpoints launched from ports alone, left out: 4

    Crossing paths: urmia_dpd_func.sdc, corner fast, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle         744      1226       317.8       744        74.2
    clk_dpd  clk_qtr  multicycle           336       400      2655.4       336        46.0  urmia_dpd_func.sdc:129 urmia_dpd_func.sdc:131 urmia_dpd_func.sdc:138 urmia_dpd_func.sdc:140
    clk_dpd  clk_qtr  single-cycle        1354      1354       298.7      1354        74.8
    clk_half clk_dpd  single-cycle          12        12       861.2        12        17.4
    clk_half clk_qtr  single-cycle           1         1      1288.0         1       505.5
    clk_qtr  clk_dpd  multicycle           138       138      2761.1       138        25.2  urmia_dpd_func.sdc:121 urmia_dpd_func.sdc:123
    clk_qtr  clk_dpd  single-cycle         228       356       353.0       228        41.2
    clk_qtr  clk_half single-cycle         171      3043      1205.2       171        75.1
    Endpoints reached from another synchronous clock: 2979; endpoints launched from ports alone, left out: 4

    Crossing paths: urmia_dpd_scan.sdc, corner slow, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle          17       483      4500.5        17       167.1
    clk_dpd  clk_qtr  single-cycle         337       401      4555.9       337       119.7
    clk_half clk_dpd  single-cycle          12        12      9482.6        12        62.2
    clk_half clk_qtr  single-cycle           1         1      4535.6         1      5031.9
    clk_qtr  clk_dpd  single-cycle         366       494      4498.7       366        64.8
    clk_qtr  clk_half single-cycle         171      3043      8396.3       171       170.3
    Endpoints reached from another synchronous clock: 903; endpoints launched from ports alone, left out: 10056

    Crossing paths: urmia_dpd_scan.sdc, corner fast, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle          17       483      4577.8        17        74.2
    clk_dpd  clk_qtr  single-cycle         337       401      4618.7       337        46.0
    clk_half clk_dpd  single-cycle          12        12      9591.2        12        17.4
    clk_half clk_qtr  single-cycle           1         1      4608.0         1      5005.5
    clk_qtr  clk_dpd  single-cycle         366       494      4583.0       366        25.2
    clk_qtr  clk_half single-cycle         171      3043      8965.2       171        75.1
    Endpoints reached from another synchronous clock: 903; endpoints launched from ports alone, left out: 10056


Skew at the crossing registers
==============================

Worst register pair of each domain pair, with the two late arrivals, in ps,
at SS (first three lines) and at FF (last three), in the functional mode. The
scan mode gives the same figures. The target is 80 ps, and the clock round of
the ECO brought the clk_dpd to clk_qtr pair from 80.7 ps in full-3 to 63.1.

::

    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 15.1 (u_clock_reset.rst_sync_reg$_DFF_P_ at 262.9 to u_supply.fir_shifted[0]$_SDFF_PP0_ at 247.8), target 80
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 63.1 (u_capture.u_control.feedback_select[0]$_DFFE_PP_ at 309.6 to u_capture.u_feedback_packer.word[13]$_DFFE_PP_ at 246.5), target 80
    info crossing  clk_half-clk_qtr    3043 register pairs, worst skew 62.6 (u_ctrl.u_copy.detrough[183]$_SDFFE_PP0P_ at 321.7 to u_supply.entry_high[3]$_SDFF_PP0_ at 259.1), no target
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 10.6 (u_clock_reset.rst_sync_reg$_DFF_P_ at 174.1 to u_supply.detrough[0]$_SDFF_PP0_ at 163.6), target 80
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 40.4 (u_capture.u_control.feedback_select[0]$_DFFE_PP_ at 200.1 to u_capture.u_feedback_packer.word[13]$_DFFE_PP_ at 159.7), target 80
    info crossing  clk_half-clk_qtr    3043 register pairs, worst skew 41.3 (u_ctrl.u_copy.detrough[183]$_SDFFE_PP0P_ at 212.7 to u_supply.entry_high[3]$_SDFF_PP0_ at 171.4), no target
