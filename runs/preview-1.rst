=====================================================
preview-1: structure, crossings and gates when placed
=====================================================

signoff's structure and crossings checks read the final netlist. With no
routed database yet, we ran them on the placed database of place-3 (commit
e059eee, ``files.odb`` pointed at ``3_place.odb`` in a scratch copy of the
configuration), to settle the configuration before routing.

The first pass failed both::

    fail latch: 14 latches not listed under [[allow]] what = "latch": scan_lockup_3_1040, ...
    fail unread_input: 9 unread inputs not listed ...: ahb_hburst[0], ahb_hburst[1], ...
    fail unlisted/func: 9843 crossings with no [[crossing]] entry: hresetn (asynchronous) to
         u_host.u_update_request_sync.stage[1] (hclk), rst_n (asynchronous) to
         u_supply.supply_valid (clk_dpd), test_mode (clk_dpd) to ...

Most of the unlisted crossings came from ``test_mode``, which the functional
SDC left free. The reset and divider bypass muxes then passed ``rst_n`` and
``hresetn`` straight to every register. The functional SDC now holds
``test_mode`` at 0 by case analysis. The configuration lists the 14 scan
lockup latches, the unread AHB inputs (``ahb_hburst``, ``ahb_hprot``,
``ahb_htrans[0]``) and ``fb_valid``, the two resets, the six synchronized
levels between hclk and clk_qtr (cleared by the domain reset, given under
``gated_by``) and the held command, reply and update fields as qualified by
them.

After the change::

    PASS  structure    7 of 7 items passed, 32 s
    PASS  crossings    9 of 9 items passed, 83 s
    note: listed with a reason, and not verified: other/rst_n

``signoff run --early`` on the globally placed database still passes lock,
placement, constrained, sdc and exceptions with the case analysis in.

The gate-level simulation ran in the same way, on the synthesized netlist
and on the netlist written from the placed database, each from three random
starts and from all ones, with both benches::

    PASS  gatesim      14 of 14 items passed, 904 s

These checks must be repeated on the routed database. The scan-mode entry for
the resets is taken on its reason alone, as signoff notes.
