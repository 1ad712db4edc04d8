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

![routed layout](runs/layout_full-1.png)

The picture is the routed layout of run `full-1`: die 204.5 x 204.7 um, the
twelve table macros and the two capture macros in a band across the middle,
the supply capture at the bottom.

## Status

The block is **not signed off**. Run `full-1`, `make signoff` on a clean
checkout of commit 9e57d36, reached GDS and ended in SIGNOFF FAIL: functional
setup is met at SS, but scan-mode timing, the electrical rules and the clock
slew at TT miss, mostly because the flow left the `scan_en` net unbuffered.
The RTL is frozen at commit e059eee's RTL (TAPS = 3, 101,477 synthesized
cells, die 204.498 x 204.660 um). The figures below name their run, and runs/
has the records.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s | `full-1` (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles | `full-1` (signoff bench) |
| Setup and hold at SS and FF, func mode | setup +22.2 ps at SS, hold -3.2 ps at FF on 4 shift paths (miss) | `full-1` |
| Setup and hold at SS and FF, scan mode | setup -97.5 ns (unbuffered `scan_en`), hold -98.6 ps on hclk crossings, removal -7.8 ps (misses) | `full-1` |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 332.7, clk_half 289.4, clk_qtr 396.5 ps at SS, extracted | `full-1` |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 82.2, clk_qtr 87.8, crossing to clk_qtr 101.0 ps at SS (misses); all met at FF | `full-1` |
| Clock slew at register clock pins (sign-off, 60 ps at TT) | 88.9 ps, 65 of 9,501 pins over (miss) | `full-1` |
| SLVT at most 35% of cells | 16.2% placed | `full-1` |
| Static IR drop at most 3% per rail | 2.72% | `full-1` |
| Outline near-square (1:1 to 1.3:1) at 52% starting utilization | 204.498 x 204.660 um die, 1.001, 51.4% placed with macros | `full-1` |
| Cells (planned about 50,000) | 101,477 synthesized, 102,285 placed, 15 macros, TAPS = 3 | `full-1` |
| DRC, LVS, routing | pass (router 0 markers; DRC on 89 of 441 windows) | `full-1` |
| Mutants caught (85% of 30, 70% of 20) | 26 of 30, 19 of 20 | `full-1` |
| Coverage of lines and branches (90%) | 96.1% and 93.8% by the main bench | `full-1` |
| Gate-level simulation, equivalence, crossings, structure | pass on the routed netlist | `full-1` |

Run `full-2` (commit 1f1ffc4: the flow's own SDC with `scan_en` free, scan
SDC bounds on the hclk crossings, the clock tree of run `cts-2`) was started
to rebuild the layout. Its results are not in this table.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `urmia_dpd` |
| model/ | bit-exact reference model used by the benches |
| tb/ | main bench `urmia_dpd_tb`, control bench `urmia_dpd_ctrl_tb`, AHB master, SRAM models |
| tests/ | four-state reset simulation (xcheck) and scan shift simulation (scan) |
| constraints/ | SDC for the func and scan modes |
| flow/ | Tcl flow on OpenROAD-flow-scripts, one make file per stage |
| scripts/ | own checks: floorplan and scan targets, clock insertion and skew |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface specification, design review |
| runs/ | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
the tools where they lie: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts in `$FLOW_HOME` (default /opt/orfs/flow) with the ASAP7
platform, Verilator 5, Icarus Verilog and KLayout. Nothing is installed by the
build.

## Test command

    .ci/run

It runs `make ci`: signoff's lock, design, bench and mutant checks, the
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
| `make views` | hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF, both SDCs |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input |

## Open items

- The design is about twice its planned size (101,477 synthesized cells
  against about 50,000 planned) at TAPS = 3, with every unit at its
  specified size. The die is therefore 204.5 x 204.7 um, not the planned
  190 x 150 um.
- Run `full-1` misses are listed in signoff/pending with their figures: scan
  mode setup, output setup and electrical rules (unbuffered `scan_en`), scan
  hold on the hclk to clk_qtr crossings, scan removal on the bypassed hresetn
  synchronizer (not addressed yet), functional hold at FF by 3.2 ps on four
  shift paths, and the clock slew at TT.
- Our clock report misses clk_dpd and clk_qtr skew and the clk_dpd to clk_qtr
  crossing at SS on the `full-1` layout. In scan mode it reads the divided
  clocks without the tree ahead of their gates, so its scan-mode crossing
  figures carry no target.
- The `make eco` stage ran end to end only on a scratch layout with nothing
  to repair. Its detailed route needs about 30 GB.
- Five mutants survive (see `runs/ci-1.rst`). Each was examined and changes
  nothing at the ports that the specification pins down.
