===========================================================
backend-scratch: scratch runs of the stages after placement
===========================================================

Scratch runs in a work folder, with versions of the back-end scripts that
differ from the committed ones. They are recorded for what they found, not as
results of the committed flow.

Run A started from an older placement (place-1's design, -120 ps placed) and
went to GDS: clock tree 17 min, global route 23 min with no overflow, detailed
route and fill 87 min, final report with SPEF 7 min. Setup at SS was
-45.7 ps (TNS -0.22 ns), hold at SS -4.5 ps on one endpoint (``scan_in[3]``
into its chain head), FF setup +190.7 ps and hold +0.8 ps. On the final
layout clk_dpd met its insertion at SS (341 ps) but not its skew (100 ps);
every clock target passed at FF. The scan shift simulation passed on the final
netlist (8 chains of 2,378 bits) and failed only on chain 3 with its scan
input tied low.

The router left 6 markers, all M4 spacing where the two copies of a table
bank are stacked with no gap, at the upper copy's lowest pin. The floorplan
must leave a few routing tracks between the stacked copies; until then the
route check fails.

Run B (placement of the RTL before the DAC sum split, -104 ps) reached global
route with no overflow and -105.6 ps of setup, so detailed routing was not
started. Its clock tree missed clk_dpd (425 ps, 129 ps skew) and clk_qtr
(445 ps) at SS, and the clk_dpd to clk_qtr crossing at the capture macros
(99.5 ps).
