=====================================================================
eco-plain: the ECO's route step on the unedited base layout
=====================================================================

In runs full-3, full-4 and full-5 the router of both ECO rounds stopped with
DRT-1231 on the same two pins, and the stage routed again after destroying
the wires of the stopped pin's net. Run eco-plain tells a stop that the
layout causes from one that an ECO edit causes. It took run full-5's routed
base layout (``6_final.odb``), removed the fillers and started and ended an
incremental global route as the ECO does, changed nothing, and called the
ECO's route step (``flow/scripts/eco_route.tcl``) with the same router
options (``make eco-route-plain PLAIN_SOURCE=<full-5 base results>``, commit
d7f95d0 with ``flow/analysis.mk`` as below, 8 threads, 13 minutes, about
29 GB). The nets of the two pins were listed so that the router runs, with
their wires kept.

Result
======

The router stopped on the scan flop's SE pin, in the same iteration and at
the same point as in full-5's clock round::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 50% with 27 violations.
  [ERROR DRT-1231] Pin g_tap\[0\].u_tap/iq_part\[3\]\[11\]$_DFF_P_/SE does not have access point

So the stop comes with the base layout itself and not with an ECO edit.
Pin access reported every pin with an access point (``#stdCellPinNoAp = 0``,
``#macroNoAp = 0``), as in the ECO runs, and the database holds one
preferred access point for the SE pin.

Pins and grid
=============

``make eco-route-plain-probe`` (``flow/scripts/access_probe.tcl``) lists
each pin's shapes and its stored access point against the global routing
grid (570 dbu in x and y), on which the router lays its work regions::

  SE: shape M1 (32904, 154467) (32948, 154485), nearest grid lines ... y 154470 -3 / 154470 15
  SE: shape M1 (32904, 154467) (32922, 154640), nearest grid lines ... y 154470 -3 / 154470 170
  SE: preferred access point (32913, 154485) M1, nearest grid lines x 33060 -147, y 154470 15
  wd_in[1]: fakeram7_256x32 at (41040, 79104) R0
  wd_in[1]: shape M4 (41040, 97344) (41064, 97368), nearest grid lines x 41040 0 / 41040 24

The SE pin of ``SDFHx1`` reaches 3 dbu below the grid line y = 154470, and
its only access point lies 15 dbu above it. The SRAM's west edge, and so
the left end of its ``wd_in[1]`` pin, lies exactly on the grid line
x = 41040.

The router's message comes from the initialization of a work region
(``FlexDRWorker::initNet_term_helper``): it adds a pin's access points that
lie inside the region and stops with DRT-1231 when none does. On a layout
that is routed already, a region takes a pin from the wires of its net that
it holds rather than from the access points. A pin whose shape crosses or
touches a region's edge, with its access points on the far side, then
reaches that error, which a first route never meets. With the net's wires
destroyed, the retry routes the net as a new one, and the stop moves to the
next such pin, which is what full-5 showed (three attempts in the clock
round, two in the timing round).

Conclusion
==========

The cause lies in the router's handling of routed nets at the edge of its
work regions, met by pins that straddle a grid line. No edit of ours and no
blocked pin access point causes it. The ECO keeps its retry, and README
says so. A layout-side remedy would be a global routing grid that steps
with the rows (540 dbu, origin on the row boundary), so that no standard
cell pin crosses a grid line, with macro edges placed off grid lines. It
changes the global route of the whole block and was not tried.
