===========================================
full-3: crossing paths and crossing skew
===========================================

``make crossing-report`` and ``make skew-report`` of run full-3 (commit
14dd267), on the ECO variant's final database with the flow's extracted
parasitics, one corner per session, OCV from the SDC. No path among clk_dpd,
clk_half and clk_qtr is false or unconstrained, and every exception carries
its reason from the SDC. ``make crossing-report-broken`` failed on its damaged
SDC as it must. The full lists stay in ``build/flow/crossings/``.

Crossing paths
==============

Slack in ps, setup at the session's corner, per launch and capture clock and
class. The exceptions are the shadow write bus (lines 121 and 123 of the
functional SDC) and the shadow read-back and capture words (129 to 140).

::

    Crossing paths: urmia_dpd_func.sdc, corner slow, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle         744      1226       116.4       744       167.2  
    clk_dpd  clk_qtr  multicycle           336       400      2444.3       336       120.1  urmia_dpd_func.sdc:129 urmia_dpd_func.sdc:131 urmia_dpd_func.sdc:138 urmia_dpd_func.sdc:140
    clk_dpd  clk_qtr  single-cycle        1354      1354       115.8      1354       179.8  
    clk_half clk_dpd  single-cycle          12        12       752.7        12        62.2  
    clk_half clk_qtr  single-cycle           1         1      1215.6         1       531.9  
    clk_qtr  clk_dpd  multicycle           138       138      2568.1       138        64.6  urmia_dpd_func.sdc:121 urmia_dpd_func.sdc:123
    clk_qtr  clk_dpd  single-cycle         228       356       253.4       228        98.3  
    clk_qtr  clk_half single-cycle         171      3043       636.1       171       170.4  
    Endpoints reached from another synchronous clock: 2979; endpoints launched from ports alone, left out: 4

    Crossing paths: urmia_dpd_func.sdc, corner fast, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle         744      1226       327.3       744        74.2  
    clk_dpd  clk_qtr  multicycle           336       400      2655.4       336        46.4  urmia_dpd_func.sdc:129 urmia_dpd_func.sdc:131 urmia_dpd_func.sdc:138 urmia_dpd_func.sdc:140
    clk_dpd  clk_qtr  single-cycle        1354      1354       298.7      1354        74.8  
    clk_half clk_dpd  single-cycle          12        12       861.2        12        17.5  
    clk_half clk_qtr  single-cycle           1         1      1288.1         1       505.5  
    clk_qtr  clk_dpd  multicycle           138       138      2761.2       138        25.1  urmia_dpd_func.sdc:121 urmia_dpd_func.sdc:123
    clk_qtr  clk_dpd  single-cycle         228       356       344.1       228        41.3  
    clk_qtr  clk_half single-cycle         171      3043      1205.1       171        75.2  
    Endpoints reached from another synchronous clock: 2979; endpoints launched from ports alone, left out: 4

    Crossing paths: urmia_dpd_scan.sdc, corner slow, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle          17       483      4519.6        17       167.2  
    clk_dpd  clk_qtr  single-cycle         337       401      4555.8       337       120.1  
    clk_half clk_dpd  single-cycle          12        12      9482.7        12        62.2  
    clk_half clk_qtr  single-cycle           1         1      4535.6         1      5031.9  
    clk_qtr  clk_dpd  single-cycle         366       494      4483.4       366        64.6  
    clk_qtr  clk_half single-cycle         171      3043      8396.1       171       170.4  
    Endpoints reached from another synchronous clock: 903; endpoints launched from ports alone, left out: 10056

    Crossing paths: urmia_dpd_scan.sdc, corner fast, slack in ps
    launch   capture  class          endpoints reg_pairs worst_setup endpoints  worst_hold  exceptions
    clk_dpd  clk_half single-cycle          17       483      4587.3        17        74.2  
    clk_dpd  clk_qtr  single-cycle         337       401      4618.7       337        46.4  
    clk_half clk_dpd  single-cycle          12        12      9591.2        12        17.5  
    clk_half clk_qtr  single-cycle           1         1      4608.1         1      5005.5  
    clk_qtr  clk_dpd  single-cycle         366       494      4574.1       366        25.1  
    clk_qtr  clk_half single-cycle         171      3043      8965.1       171        75.2  
    Endpoints reached from another synchronous clock: 903; endpoints launched from ports alone, left out: 10056


Skew at the crossing registers
==============================

Worst register pair of each domain pair, with the two late arrivals, in ps,
at SS (first three lines) and at FF (last three).
The target is 80 ps. The clk_dpd to clk_qtr pair misses it by 0.7 ps at SS,
in both modes (the scan figures equal the functional ones once the divided
clocks are traced through their held gates).

::

    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 15.2 (u_clock_reset.rst_sync_reg$_DFF_P_ at 262.9 to u_supply.fir_shifted[0]$_SDFF_PP0_ at 247.7), target 80
    FAIL crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 80.7 (u_capture.u_control.feedback_select[0]$_DFFE_PP_ at 309.6 to u_capture.u_feedback_packer.word[13]$_DFFE_PP_ at 228.9), target 80
    info crossing  clk_half-clk_qtr    3043 register pairs, worst skew 62.8 (u_ctrl.u_copy.detrough[183]$_SDFFE_PP0P_ at 321.7 to u_supply.entry_high[3]$_SDFF_PP0_ at 259.0), no target
    PASS crossing  clk_dpd-clk_half    1237 register pairs, worst skew 10.5 (u_clock_reset.rst_sync_reg$_DFF_P_ at 174.1 to u_supply.detrough[0]$_SDFF_PP0_ at 163.5), target 80
    PASS crossing  clk_dpd-clk_qtr     2241 register pairs, worst skew 50.4 (u_capture.u_control.feedback_select[0]$_DFFE_PP_ at 200.1 to u_capture.u_feedback_packer.word[13]$_DFFE_PP_ at 149.7), target 80
    info crossing  clk_half-clk_qtr    3043 register pairs, worst skew 41.4 (u_ctrl.u_copy.detrough[183]$_SDFFE_PP0P_ at 212.8 to u_supply.entry_high[3]$_SDFF_PP0_ at 171.4), no target
