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

![routed layout](runs/layout_full-2.png)

The picture is the routed layout of run `full-2`: die 204.5 x 204.7 um, the
twelve table macros and the two capture macros in a band across the middle,
the supply capture at the bottom.

## Status

The block is **not signed off**. Run `full-2`, `make signoff` on a clean
checkout (flow of commit 1f1ffc4, sign-off files of 12eb437), reached GDS and
ended in SIGNOFF FAIL with few misses left: hold by 2.7 ps on one scan input
path at FF, and the slew limit on 47 data pins at SS. Setup is met in both
modes at SS and FF, and every clock target of our own report is met. The RTL
is frozen at commit e059eee's RTL (TAPS = 3, 101,477 synthesized cells, die
204.498 x 204.660 um). The figures below name their run, and runs/ has the
records.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s | `full-2` (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles | `full-2` (signoff bench) |
| Setup at SS and FF, both modes, with OCV | +28.6 ps worst | `full-2` |
| Hold at SS and FF, both modes | -2.7 ps at FF on one endpoint, `scan_in[2]` to an SI pin (miss) | `full-2` |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 288.5, clk_half 272.3, clk_qtr 322.9 ps at SS, extracted | `full-2` |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 59.9, clk_half 23.6, clk_qtr 74.4, hclk 35.2; crossings 13.8 and 76.3 ps at SS | `full-2` |
| Clock slew at register clock pins (sign-off, 60 ps at TT) | met | `full-2` |
| Slew, capacitance and fanout (sign-off) | 47 data pins over the slew limit at SS (miss) | `full-2` |
| SLVT at most 35% of cells | 16.2% (16,747 of 103,209) | `full-2` |
| Static IR drop at most 3% per rail | 2.75% | `full-2` |
| Outline near-square (1:1 to 1.3:1) at 52% starting utilization | 204.498 x 204.660 um die, 1.001; 51.4% placed in `full-1` | `full-2`, `full-1` |
| Cells (planned about 50,000) | 101,477 synthesized, 103,209 routed without fill, 15 macros, TAPS = 3 | `full-2` |
| DRC, LVS, routing | pass (router 0 markers; DRC on a sample of windows) | `full-2` |
| Mutants caught (85% of 30, 70% of 20) | 26 of 30, 19 of 20 | `full-2` |
| Coverage of lines and branches (90%) | 96.1% and 93.8% by the main bench | `full-2` |
| Gate-level simulation, equivalence, crossings, structure | pass on the routed netlist | `full-2` |
| Scan shift through every chain, four-state reset simulation | pass, 8 chains; each fails on its broken input | `full-2` |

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
| `make eco` | timing repair on the routed database, written as the flow variant `eco` |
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
- signoff/pending lists the misses of run `full-2` with their figures: hold
  by 2.7 ps at FF (and 0.011 ps at SS) on one scan input path, the slew limit
  on 47 data pins at SS. runs/signoff.csv holds sign-off's record of
  `full-2`.
- The `make eco` stage ran end to end only on a scratch layout with nothing
  to repair. Its detailed route needs about 30 GB, and it was not run on
  `full-2`.
- In scan mode our clock report reads the divided clocks without the tree
  ahead of their gates, so its scan-mode crossing figures carry no target.
  Sign-off's timer traces the clock through the held gates.
- The clk_dpd to clk_qtr crossing has 3.7 ps of margin at SS.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and changes
  nothing at the ports that the specification pins down.
