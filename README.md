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

![placed layout](runs/layout_place.png)

The picture is the placed database of run `place-3`: die 204 x 204 um, the
twelve table macros and the two capture macros in a band across the middle,
the supply capture at the bottom.

## Status

The block is **not signed off**. It has been taken to a placed database with
scan flops, stitched chains and clock gates in, and setup is met there at SS
with ideal clocks. Clock trees, routing, GDS and the full sign-off run have not
been run, and the RTL is not frozen. The figures below come from commit
e059eee and name their run. runs/ has the records.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s | bench `+test=workload` |
| Latency at most 44 clk_dpd cycles | 32 cycles | bench `+test=workload` |
| Setup at SS, placed with ideal clocks | +1.2 ps on clk_dpd, all groups met | `place-3` |
| Setup and hold at SS and FF in both modes, after routing | not run | open |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 431 ps (miss), clk_half 355, clk_qtr 413 at SS, draft tree | `cts-1` |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 126 ps (miss), others 30 to 58, crossings 41 and 75 at SS | `cts-1` |
| SLVT at most 35% of cells | 16.2% | `place-3` |
| Static IR drop at most 3% per rail | not measured | open |
| Outline near-square (1:1 to 1.3:1) at 52% starting utilization | 204.0 x 204.1 um die, 1.00, 52.0% at the floorplan | `place-3` |
| Cells (planned about 50,000) | 102,505 placed, 15 macros, TAPS = 3 | `place-3` |
| Mutants caught (85% of 30, 70% of 20) | 26 of 30, 19 of 20 | `ci-1` |
| Gate-level simulation of both benches, synthesized and placed netlists | passes, random starts and all ones | `preview-1` |
| Clock-domain crossings and netlist structure (placed netlist) | pass | `preview-1` |
| Coverage of lines and branches (90%) | 96.1% and 93.8% | signoff coverage on e059eee's RTL |
| Input and output delays (TX 400, feedback 500, DAC 450, envelope 900, AHB 2500 ps) | in both SDCs, judged by `signoff --early` | `ci-1` |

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
| `make cts`, `grt`, `route`, `final` | stages after placement (not yet run to the end) |
| `make clock-report`, `scan-shift` | own clock insertion and skew report, scan shift simulation |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own scripts |

## Open items

- The design is about twice its planned size (102,505 cells placed against
  about 50,000 planned) at TAPS = 3, with every unit at its specified size.
  The die is therefore 204 x 204 um, not the planned 190 x 150 um.
- A first clock tree and global route (cts-1, draft scripts) missed clk_dpd's
  insertion and skew targets and left setup at -96 ps after global route,
  worst on scan enable pins. Detailed routing, GDS, the extracted timing at SS
  and FF in both modes, IR drop, DRC, LVS,
  equivalence and power have not been run. Gate-level simulation, crossings
  and structure passed on the placed netlist only.
  The scripts for the stages after placement are in flow/ and scripts/ but
  have not produced a routed database. `make signoff` (route, GDS, the
  sign-off command and our own scripts) has not been run.
- Placed timing leaves 1 to 6 ps on the input squarers and the DAC sum, which
  the clock tree will likely use up.
- Hold misses of up to 11 ps on macro inputs and ports at placement wait for
  hold repair after the clock tree.
- Five mutants survive (see `runs/ci-1.rst`). Each was examined and changes
  nothing at the ports that the specification pins down.
- The RTL is not frozen.
