# Urmia-DPD

Urmia-DPD is the supply-aware envelope-tracking digital predistorter for one
transmit chain. It takes one 16-bit I/Q sample per clk_dpd cycle at 1.0 GHz,
multiplies the last three samples by complex gains looked up by envelope and by
an estimated supply, and sends the sum to the TX DAC. The supply estimate comes
from the same envelope through a 2:1 decimator, a detrough table and a model of
the tracking modulator, and it also leaves the block for the modulator's DAC
through a programmable delay. Captures of the output, the feedback and the
supply estimate serve the transceiver DSP, and an on-block correlator keeps the
envelope delay aligned. The block is one flat level in ASAP7 with 15 SRAM
macros, four clocks and two modes (func, scan).

![routed layout](runs/layout_full-4.png)

The picture is the routed layout of run `full-4` after its ECO: die 204.5 x
204.7 um, the twelve table macros and the two capture macros in a band across
the middle, the supply capture at the bottom.

## Status

This is **release 1.0**, commit a557176, signed off by run `full-4`
(runs/full-4.rst) and built again from an empty folder by run `full-5`
(runs/full-5.rst). In `full-5`, `make signoff` ran in a clean clone of commit
c418b9c, whose RTL, flow, constraint and sign-off files are those of a557176,
with an empty `build/`. It ran every stage from synthesis through the two ECO
rounds and gives **SIGNOFF PASS** in both modes at SS, TT and FF, and every
check of our own passes and fails on its broken input. Its netlists, layouts
and parasitics equal `full-4`'s line for line, and so do sign-off's figures.
`signoff run --release` gives SIGNOFF PASS with the release bars on the
builds of both runs. The RTL is frozen at commit e059eee's RTL (TAPS = 3). The table
below gives release 1.0's figures, each naming the run whose reports it was
read from. runs/signoff.csv is sign-off's record of `full-5` (equal byte for
byte to its record of `full-4`), and signoff/pending is empty.

To rebuild release 1.0, check out commit a557176 in a clean clone, link or
create an empty `build/`, and run `make signoff` (4 h 48 min on 8 threads in
`full-5`). The flow of later commits differs from it.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s | `full-5`, `full-4` (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles | `full-5`, `full-4` (signoff bench) |
| Setup at SS and FF, both modes, with OCV | +23.5 ps at SS (both modes) | `full-5`, `full-4` |
| Hold at SS and FF, both modes | +9.5 ps at FF, +28.4 ps at SS (both modes) | `full-5`, `full-4` |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 289.4, clk_half 270.7, clk_qtr 321.8 ps at SS, extracted, both modes | `full-5`, `full-4` |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 43.0, clk_half 22.9, clk_qtr 53.5, hclk 36.8; crossings 15.1 (clk_dpd to clk_half) and 63.1 ps (clk_dpd to clk_qtr) at SS | `full-5`, `full-4` |
| Slew, capacitance and fanout (sign-off) | met at SS, TT and FF, worst slew 267 ps against 320 | `full-5`, `full-4` |
| SLVT at most 35% of cells | 16.2% (16,751 of 103,522) | `full-5`, `full-4` |
| Static IR drop at most 3% per rail | 2.75% (VDD), 2.66% (VSS), power 87.75 mW | `full-5`, `full-4` |
| Die area at most 41,853 um2 (outline frozen at RTL freeze) | 204.498 x 204.660 um, 41,852.6 um2 | `full-5`, `full-4` |
| Cells (planned about 50,000) | 101,477 synthesized, 15 macros, TAPS = 3 | `full-5`, `full-4` |
| DRC, LVS, routing | pass (router 0 markers, both ECO rounds 0 markers) | `full-5`, `full-4` |
| Mutants caught by the main bench (85% of 30, 70% of 20) | 26 of 30 (86.7%), 19 of 20 (95.0%) | `full-5`, `full-4` |
| Coverage of lines and branches by the main bench (90%) | 98.9% and 97.2% | `full-5`, `full-4` |
| Gate-level simulation, equivalence, crossings, structure | pass on the routed netlist | `full-5`, `full-4` |
| Scan shift through every chain, four-state reset simulation | pass, 8 chains; each fails on its broken input | `full-5`, `full-4` |
| Crossing paths among clk_dpd, clk_half and clk_qtr | every path timed, every exception with its reason (runs/crossings-full-4.rst) | `full-5`, `full-4` |
| Hand-off views agree with sign-off | pass: outline, pins, supplies, M7 bands, netlist, chains, SPEF, SDC within 0.04 ps, models within 25 ps; the broken copy fails | `full-5`, `full-4` |

### Release 1.1, in progress

The commits after a557176 change the flow from the clock tree on, toward
release 1.1. The RTL, the constraints of both modes and the sign-off
configuration are unchanged, and so are the outline, pins, power grid and M7
bands.

- Hold is repaired one corner a session at the tree stage, after global
  routing and in the ECO's timing round (doc/plan.rst, "Hold repair"), with
  release 1.0's margins. Output ports get the 20 ps hold guard of the inputs.
- A fanout limit of 64 applies from the tree stage on (doc/plan.rst, "Fanout
  limit"), and the buffers that the tree stage's design repair adds are sized
  for 216 ps of slew, so that global routing finds 3 slew violations where it
  found 30 (run fanout-1).
- The tree stage restitches the scan chains by clock-tree leaf (524 leaf
  changes against 3,813, run restitch-1).
- The ECO's router stop (DRT-1231) was traced to the router (run eco-plain);
  the retry stays.

Run `dev-1` took full-5's placed database through commit d7f95d0 (the
one-corner hold repair, the output guard and the fanout limit, without the
buffer sizing and the restitch) to **SIGNOFF PASS** with every own check passing, in
3 h 33 min: 102,224 cells against 103,522, setup +27.9 ps at SS, hold +7.9 ps
at FF, each ECO round routed in one attempt and none split a net for slew,
but power 87.77 mW against 87.75 (runs/dev-1.rst). Runs `grt-1` and `grt-2`
took the same database through global routing with the buffer sizing and the
restitch: 3,054 hold buffers at global route against 3,893 in dev-1 and
5,313 in release 1.0 (runs/grt-2.rst). Release 1.1 is not signed off: it
needs one `make signoff` of a single commit from an empty `build/`, then
`signoff run --record` and `--release`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `urmia_dpd` |
| model/ | bit-exact reference model used by the benches |
| tb/ | main bench `urmia_dpd_tb`, control bench `urmia_dpd_ctrl_tb`, AHB master, SRAM models |
| tests/ | cases/: four-state reset simulation (xcheck), scan shift simulation (scan) and the main bench on damaged RTL (bench_broken); no fixture is taken from elsewhere |
| constraints/ | SDC for the func and scan modes |
| flow/ | Tcl flow on OpenROAD-flow-scripts, one make file per stage |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools where they lie: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) with the ASAP7
platform, Verilator 5, Icarus Verilog and KLayout. Nothing is installed by the
build.

## Test command

    .ci/run

It runs `make ci`: signoff's lock, design, bench, coverage and mutant checks, the
four-state reset simulation, the flow through global placement with its own
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies, and the floorplan and scan targets), and
`signoff run --early` on the placed database.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | the two benches under signoff |
| `make bench-broken` | the main bench on seven damaged copies of the RTL, each of which must fail the check named for it, and an unchanged copy that must pass (about 4.5 minutes, outside CI) |
| `make synth`, `floorplan`, `place` | flow stages, each rerun when its inputs' content changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-floorplan-broken` | the same check on a damaged copy, which must fail |
| `make xcheck` | four-state reset simulation in Icarus |
| `make cts`, `grt`, `route`, `final` | stages after placement, to the final database and GDS |
| `make eco` | two rounds on the routed database: clock branches balanced on extracted arrivals (variant `eco_clock`), then setup repair and slew splitting with both corners, and hold repair one corner a session, on its parasitics (variant `eco`, which sign-off and every later report read) |
| `make hold-setup-check-broken` | the check that stops a stage whose hold sessions cost setup, on a summary that lost 22 ps, where it must fail |
| `make scan-restitch-broken` | the tree stage's scan restitch on copies of the tree database with an open chain and with a flop left off its chain, where it must stop |
| `make grt-report` | timing, slew, cells, hold buffers and nets above the fanout limit of the global-routed database, one corner a session |
| `make eco-route-plain`, `eco-route-plain-probe` | the ECO's route step on a routed layout with no edit (about 30 GB), and the shapes and access points of the pins on which it stopped against the routing grid |
| `make eco-timing`, `eco-timing-broken` | worst slack before and after the ECO, each mode and corner; the broken tables must fail |
| `make skew-report`, `skew-report-tight` | insertion and skew per clock and at the crossing registers, both modes, SS and FF; the tight run must fail |
| `make crossing-report`, `crossing-report-broken` | every path among clk_dpd, clk_half and clk_qtr with its slack and class; the broken SDC must fail |
| `make hold-buffers` | every hold buffer of the final layout by the path it delays (about 21 minutes) |
| `make clock-report`, `scan-shift`, `check-final`, `path-report` | own clock, scan shift, final-database and worst-path reports |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC for each mode and corner, scan chain order |
| `make check-views` | the views against each other and against sign-off's reports |
| `make check-views-broken` | the same check on a damaged copy of the views, which must fail |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input |

## Open items

- The design is about twice its planned size (101,477 synthesized cells
  against about 50,000 planned) at TAPS = 3, with every unit at its
  specified size. The die is therefore 204.5 x 204.7 um, not the planned
  190 x 150 um.
- Release 1.1 is not signed off (see Status). Its flow has reached sign-off
  only without the restitch and the buffer sizing (run dev-1, from a copied
  placement), and with them only global routing (run grt-2).
- In run dev-1 power rose by 0.02 mW against release 1.0 while cells fell by
  1,298, so "less power than release 1.0" is not met there.
- The ECO's router stops with DRT-1231 where a pin crosses or touches a
  global routing grid line and its only access point lies on the far side
  (run eco-plain). It happened in every run of release 1.0's layout and in
  no round of run dev-1. The stage retries, routing the stopped pin's net
  afresh. A grid that steps with the rows was not tried.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and
  changes nothing at the ports that the specification pins down. The
  main-bench check on the OKAY time limit of a cut write fails only after
  another check (runs/bench-broken.rst).
