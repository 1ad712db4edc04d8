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
builds of both runs. The RTL is frozen at commit e059eee's RTL (TAPS = 3). Each figure
below names the run whose reports it was read from, runs/signoff.csv is
sign-off's record of `full-5`
(equal byte for byte to its record of `full-4`), and signoff/pending is empty. The commits
after a557176 add records, documents and the flow variant `holdsplit`, which
the base flow does not use.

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
| `make eco` | two rounds on the routed database: clock branches balanced on extracted arrivals (variant `eco_clock`), then hold repair and slew splitting on its parasitics (variant `eco`, which sign-off and every later report read) |
| `make eco-timing`, `eco-timing-broken` | worst slack before and after the ECO, each mode and corner; the broken tables must fail |
| `make skew-report`, `skew-report-tight` | insertion and skew per clock and at the crossing registers, both modes, SS and FF; the tight run must fail |
| `make crossing-report`, `crossing-report-broken` | every path among clk_dpd, clk_half and clk_qtr with its slack and class; the broken SDC must fail |
| `make hold-buffers` | every hold buffer of the final layout by the path it delays (about 21 minutes) |
| `make restitch`, `restitch-cts`, `restitch-report` | scan chains restitched by clock-tree leaf on the holdsplit variant's tree database, alone and inside that variant's tree stage, and setup at SS, hold buffers at FF and their classes for both against the database as stitched at placement; `restitch-broken` must fail on an open chain and on a flop left off its chain |
| `make restitch-scan-shift`, `restitch-scan-shift-broken`, `restitch-check-floorplan`, `restitch-check-floorplan-broken` | the scan shift simulation and the floorplan and scan targets on a restitched database, each with its broken input |
| `make holdsplit-grt`, `holdsplit-report` | flow variant `holdsplit` from the placed database through global routing, with hold repaired one corner a session and a fanout limit of 64, and its one-corner timing report beside the base variant's; `holdsplit-setup-check-broken` must fail |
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
- 5,394 hold buffers, 3,476 of them on the packer registers into the capture
  SRAMs, whose worst path keeps 68.7 ps at FF (run full-4). The flow variant
  `holdsplit` (`make holdsplit-grt`) repairs hold one corner a session and
  ends global routing with 3,893 hold buffers against 5,313, at equal
  one-corner slack (run holdsplit-grt). It has not been routed or signed
  off, so the base flow does not use it yet. Restitching the scan chains by
  clock-tree leaf after the tree (`flow/scripts/scan_restitch.tcl`) cuts the
  holdsplit variant's tree database from 3,759 to 3,016 hold buffers at FF,
  747 fewer on scan shift hops, at equal setup once the tree stage has
  repaired it (run restitch-1). The base flow does not call it yet.
- Both ECO rounds' routers stop with DRT-1231 on pins of untouched nets (the
  same two pins in full-3, full-4 and full-5), and the stage retries. The
  cause is not known, and the retries cost 63 minutes of run full-5.
- A fanout limit before routing would remove the cause of the one net that
  the ECO splits for slew. The variant `holdsplit` sets one of 64, which
  leaves no signal net above 64 loads at global route; the base flow has
  none.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and
  changes nothing at the ports that the specification pins down. The
  main-bench check on the OKAY time limit of a cut write fails only after
  another check (runs/bench-broken.rst).
