=====================================================
rtl-1: the rtl check on full-7's and full-9's netlists
=====================================================

Sign-off's rtl check failed on run full-9's final netlist and passed on
full-7's, although both layouts come from the same RTL and the same
synthesized netlist. We ran the check again on both builds, alone, with
signoff 1.6d, on 2026-12-27 between 00:00 and 00:30 UTC
(``signoff run signoff/urmia_dpd.toml --only rtl``, each from a clone of
commit 17e996f with ``build/`` linked to the run's folder and its own
``--out``, 7 cores beside full-11's detailed route).

=========================== ============== ===================================
Final netlist               Result, time   Points not proved
=========================== ============== ===================================
full-7 (``urmia_r13``)      PASS, 387 s    none (26 registers only in one
                                           netlist: clock gates and lockups)
full-9 (``urmia_r15``)      fails, 348 s   1,332 registers unmatched, 224
                                           undecided, 1,111 differing, 2
                                           outputs differing, 148 registers
                                           only in one netlist
full-11 (``urmia_r16``)     PASS, 2,021 s  none (26 registers only in one
                                           netlist; in make signoff's run)
=========================== ============== ===================================

On full-9 the check's items failed, and the verdict was OPEN only because
of the 'tool:' row then in signoff/pending. The full-9 run gave the same ``points.txt``, byte for byte, as the run of
2026-12-26 (281 s)::

    fail outputs: 2 of 82 outputs differ from the RTL: ahb_hreadyout, ahb_hresp
    fail registers: 2443 of 9499 registers' next states differ from the RTL: ...
    note: 72 registers of the RTL have no partner: u_datapath.sample_line[2][16], u_datapath.sample_line[2][0], ahb_hrdata[30], ...
    note: 76 registers of the final netlist have no partner: g_tap[0].u_tap.u_bus_gate, ...

What differs between the two inputs
-----------------------------------

- The RTL files and the check's read scripts are the same for both runs
  (the read scripts differ only in the run folder's path).
- The synthesized netlists of full-7 and full-9 (``1_2_yosys.v``) are equal
  once their ``src`` attributes are removed (equal md5 sums).
- The register instances of the two final netlists have the same names,
  9,552 in each, but for the scan lockup latches, whose names carry the
  chain number of the restitch. The slave's ``ahb_hrdata`` registers, which
  the check leaves without a partner in full-9, are
  ``\u_host.u_slave.ahb_hrdata[N]$_SDFFE_PP0P_`` in both, each driving its
  port through an ``output`` buffer.
- Sign-off's equiv check proves full-9's final netlist equal to its
  synthesized netlist (full-9's run of ``make signoff``).

So full-9's final netlist is equal to the synthesized netlist that the same
check proved equal to the RTL through full-7's layout, and the two final
netlists differ in scan order, lockup latches, buffers and placement alone,
which the check holds out of the comparison (``scan_en = 0``,
``test_mode = 0``). We read the check's result on full-9 as a fault of the
check. The next layout of the same synthesized netlist, full-11, passed the
check, so release 1.1.1's configuration has no rtl row in signoff/pending any
more. The row of release 1.2's ECO configuration, with the same symptom,
stays.

What was not done
-----------------

We did not trace which step of the check loses the register pairs, since
its internals are not ours to test. The release 1.2 ECO configuration's own
'tool:' rtl row was not run again, because its netlist needs release 1.1's
layout rebuilt at commit 06c874e (about four hours).
