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

![routed layout](runs/layout_full-3.png)

The picture is the routed layout of run `full-3` after its ECO: die 204.5 x
204.7 um, the twelve table macros and the two capture macros in a band across
the middle, the supply capture at the bottom.

## Status

Run `full-3`, `make signoff` on commit 14dd267 (runs/full-3.rst), reached
GDS through the timing ECO, and the sign-off command gives **SIGNOFF PASS** in
both modes at SS, TT and FF. `signoff run --release` on the same build passes
too. The block is **not released as 1.0**, because our own skew report misses
one target of the specification: the skew between the clk_dpd and clk_qtr
crossing registers is 80.7 ps at SS against 80, on one register pair, in both
modes. The fix (one delay buffer on the capture packer gate's feed and on two
capture SRAM feeds) is worked out on run full-2's arrivals and not yet built.
The RTL is frozen at commit e059eee's RTL (TAPS = 3). Every figure below is
from `full-3`, the figures in runs/signoff.csv are sign-off's record of it,
and signoff/pending is empty.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s | `full-3` (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles | `full-3` (signoff bench) |
| Setup at SS and FF, both modes, with OCV | +23.5 ps at SS (both modes) | `full-3` |
| Hold at SS and FF, both modes | +9.5 ps at FF, +28.4 ps at SS (both modes) | `full-3` |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 289.3, clk_half 270.6, clk_qtr 321.9 ps at SS, extracted, both modes | `full-3` |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 60.6, clk_half 22.9, clk_qtr 73.5, hclk 36.8; crossings 15.2 and **80.7 ps (miss)** at SS | `full-3` |
| Slew, capacitance and fanout (sign-off) | met at SS, TT and FF | `full-3` |
| SLVT at most 35% of cells | 16.2% (16,751 of 103,520) | `full-3` |
| Static IR drop at most 3% per rail | 2.75% (VDD), power 87.7 mW | `full-3` |
| Die area at most 41,853 um2 (outline frozen at RTL freeze) | 204.498 x 204.660 um, 41,852.6 um2 | `full-3` |
| Cells (planned about 50,000) | 101,477 synthesized, 15 macros, TAPS = 3 | `full-3` |
| DRC, LVS, routing | pass (router 0 markers, ECO router 0 markers) | `full-3` |
| Mutants caught by the main bench (85% of 30, 70% of 20) | 26 of 30, 19 of 20 | `full-3` |
| Coverage of lines and branches by the main bench (90%) | 98.9% and 97.2% | `full-3` |
| Gate-level simulation, equivalence, crossings, structure | pass on the routed netlist | `full-3` |
| Scan shift through every chain, four-state reset simulation | pass, 8 chains; each fails on its broken input | `full-3` |
| Hand-off views agree with sign-off | pass: outline, pins, supplies, M7 bands, netlist, chains, SPEF, SDC within 0.1 ps, models within 25 ps; the broken copy fails | `full-3` |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `urmia_dpd` |
| model/ | bit-exact reference model used by the benches |
| tb/ | main bench `urmia_dpd_tb`, control bench `urmia_dpd_ctrl_tb`, AHB master, SRAM models |
| tests/ | cases/: four-state reset simulation (xcheck) and scan shift simulation (scan); no fixture is taken from elsewhere |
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
| `make synth`, `floorplan`, `place` | flow stages, each rerun when its inputs' content changes |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-floorplan-broken` | the same check on a damaged copy, which must fail |
| `make xcheck` | four-state reset simulation in Icarus |
| `make cts`, `grt`, `route`, `final` | stages after placement, to the final database and GDS |
| `make eco` | hold repair and slew splitting on the routed database, written as the flow variant `eco`, which sign-off and every later report read |
| `make eco-timing` | worst slack before and after the ECO, each mode and corner |
| `make skew-report`, `skew-report-tight` | insertion and skew per clock and at the crossing registers, both modes, SS and FF; the tight run must fail |
| `make crossing-report`, `crossing-report-broken` | every path among clk_dpd, clk_half and clk_qtr with its slack and class; the broken SDC must fail |
| `make hold-buffers` | every hold buffer of the final layout by the path it delays (about 21 minutes) |
| `make clock-report`, `scan-shift`, `check-final`, `path-report` | own clock, scan shift, final-database and worst-path reports |
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, SDC for each mode and corner, scan chain order |
| `make check-views` | the views against each other and against sign-off's reports |
| `make check-views-broken` | the same check on a damaged copy of the views, which must fail |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input |

## Open items

- The clk_dpd to clk_qtr crossing skew is 80.7 ps at SS against 80, and
  clk_qtr's skew keeps only 6.5 ps of margin (runs/full-3.rst, Thin clock
  margins).
- The design is about twice its planned size (101,477 synthesized cells
  against about 50,000 planned) at TAPS = 3, with every unit at its
  specified size. The die is therefore 204.5 x 204.7 um, not the planned
  190 x 150 um.
- About 5,700 hold buffers, two thirds of them on the packer registers into
  the capture SRAMs. Repairing one corner per session and stitching the scan
  chains by leaf after the tree would save about 2,400 (measured on full-2's
  tree database), and are not yet in the flow.
- The ECO's router needed three attempts because of DRT-1231 on pins of
  untouched nets. The stage retries up to three times.
- A fanout limit before routing would remove the cause of the one net that
  the ECO had to split for slew.
- The integration notes' budget and model tables come from run full-2's
  views.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and
  changes nothing at the ports that the specification pins down.
