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

![routed layout](runs/layout_full-6.png)

The picture is the final layout of run `full-6` after its ECO: die 204.5 x
204.7 um, the twelve table macros and the two capture macros in a band across
the middle, the supply capture at the bottom, and the M7 wires between the
reserved bands.

## Status

This is **release 1.1**, commit 92ce8ce, built and signed off by run `full-6`
(runs/full-6.rst). In `full-6`, `make signoff` ran in a clean clone of commit
b182ac3 with an empty `build/`, an empty `HOME` and the machine's `PATH`
only, 8 threads, 3 h 29 min. The RTL, flow, constraint and sign-off files of
92ce8ce are those of b182ac3; the commits between add records and
documents. Every stage ran, from synthesis through the two ECO rounds. Every
check of our own passed and failed on its broken input. The sign-off command
passed every check but `record`, which compared the run with release 1.0's
record and found one figure moved (`excepted_endpoints` 5,126 against 5,124,
with the restitched scan chains). `signoff run --record` (own `--out`) then
wrote runs/signoff.csv from this build, and `signoff run --release` (own
`--out`) on the same build, in a clone of 92ce8ce, gives **SIGNOFF PASS**
with the release bars in both modes at SS, TT and FF, its record check
included (20 of 20 items). signoff/pending is empty. The
RTL is frozen at commit e059eee's RTL (TAPS = 3). To rebuild release 1.1,
check out commit 92ce8ce in a clean clone, link or create an empty `build/`,
and run `make signoff`. The commits after it add the Vt recovery target,
which `make signoff` does not run; its stages are those of 92ce8ce.

| Target (the specification's) | Measured in `full-6` |
|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles (signoff bench) |
| Setup at SS and FF, both modes, with OCV | +23.6 ps at SS (both modes) |
| Hold at SS and FF, both modes | +10.0 ps at FF, +31.7 ps at SS (both modes) |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 283.3, clk_half 265.3, clk_qtr 317.7 ps at SS, extracted, both modes |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 42.8, clk_half 22.6, clk_qtr 59.3, hclk 36.2; crossings 14.6 (clk_dpd to clk_half) and 60.6 ps (clk_dpd to clk_qtr) at SS |
| Slew, capacitance and fanout (sign-off) | met at SS, TT and FF, worst slew 272.5 ps against 320 |
| SLVT at most 35% of cells | 16.5% (16,727 of 101,286) |
| Static IR drop at most 3% per rail | 2.75% (VDD), 2.66% (VSS), power 87.73 mW |
| Die area at most 41,853 um2 (outline frozen at RTL freeze) | 204.498 x 204.660 um, 41,852.6 um2 |
| Cells (planned about 50,000) | 101,477 synthesized, 101,286 placed, 15 macros, TAPS = 3 |
| DRC, LVS, routing | pass (router 0 markers, both ECO rounds 0 markers, each in one attempt) |
| Mutants caught by the main bench (85% of 30, 70% of 20) | 26 of 30 (86.7%), 19 of 20 (95.0%) |
| Coverage of lines and branches by the main bench (90%) | 99.3% and 97.7% |
| Gate-level simulation, equivalence, crossings, structure | pass on the routed netlist |
| Scan shift through every chain, four-state reset simulation | pass, 8 restitched chains; each fails on its broken input |
| Crossing paths among clk_dpd, clk_half and clk_qtr | every path timed, every exception with its reason (`make crossing-report`) |
| Hand-off views agree with sign-off | pass: outline, pins, supplies, M7 bands, netlist, chains, SPEF, SDC within 0.05 ps, models within 25 ps; the broken copy fails |

### Release 1.1 against release 1.0

Release 1.1 changes the flow from the clock tree on, with the RTL, both
modes' constraints, the sign-off configuration, the outline, pins, power grid
and M7 bands unchanged:

- Hold is repaired one corner a session at the tree stage, after global
  routing and in the ECO's timing round (doc/plan.rst, "Hold repair"), with
  release 1.0's margins. Output ports get the 20 ps hold guard of the inputs.
- A fanout limit of 64 applies from the tree stage on (doc/plan.rst, "Fanout
  limit"), and the buffers that the tree stage's design repair adds are sized
  for 216 ps of slew (run fanout-1).
- The tree stage restitches the scan chains by clock-tree leaf, with a lockup
  latch where a chain changes branch (runs restitch-1, grt-2).
- The ECO's router stop (DRT-1231) was traced to the router (run eco-plain);
  the retry stays, and no round of `full-6` needed it.

| Figure | 1.0 (`full-4`) | 1.1 (`full-6`) | Target of release 1.1 |
|---|---|---|---|
| Hold buffers of the final layout (`make hold-buffers`) | 5,394 | 3,060 | at most 3,500: met |
| of them packer to SRAM / scan / ports | 3,476 / 969 / 575 | 2,430 / 59 / 431 | |
| Placed cells | 103,522 | 101,286 | fewer: met |
| Power at TT (sign-off) | 87.75 mW | 87.73 mW | less: met, by 0.018 mW |
| Setup at SS, both modes | +23.5 ps | +23.6 ps | at least +20: met |
| Hold at FF / SS, both modes | +9.5 / +28.4 ps | +10.0 / +31.7 ps | at least +5: met |
| Least spare against an 80 ps skew target (clk_dpd to clk_qtr) | 16.9 ps | 19.4 ps | at least 10: met |
| ECO route attempts, clock / timing round | 3 / 2 (`full-5`) | 1 / 1 | one each: met |
| `make signoff` from an empty folder | 4 h 48 min (`full-5`) | 3 h 29 min | |

The saving in power is small because hold buffers draw little: sign-off's
power by instance puts full-4's 5,394 at 0.017 mW in all, while the macros
draw 74.24 of the 87.75 mW (runs/full-6.rst, "Power"). A later stage, `make
vt-recovery` (doc/plan.rst, "Vt recovery"), is not part of `make signoff` or
of release 1.1. Run on full-6's layout (run vt-2) it swapped 16,242 SLVT
cells for their LVT twins, and sign-off of the result gave SIGNOFF PASS at
87.50 mW (0.24 mW less, most of it leakage), setup +24.3 ps at SS and hold
+10.0 ps at FF.

### Release 1.0

Release 1.0 is commit a557176, signed off by run `full-4` (runs/full-4.rst)
and built again from an empty folder by run `full-5` (runs/full-5.rst), whose
figures equal full-4's. To rebuild it, check out commit a557176 in a clean
clone, link or create an empty `build/`, and run `make signoff` (4 h 48 min
on 8 threads in `full-5`). Its record of sign-off is runs/signoff.csv at
that commit.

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
| `make hold-buffers` | every hold buffer of the final layout by the path it delays, at FF (4 minutes in full-6, 21 in dev-1, on 4 threads) |
| `make vt-recovery` | not part of `make signoff`: SLVT cells of the ECO's final layout swapped to their LVT twins where setup at SS keeps 25 ps, checked in scan mode and for hold at FF, written as variant `eco_vt` with its own final report and GDS (runs vt-1, vt-2) |
| `make vt-recovery-broken`, `vt-timing` | the stage's database check and timing judgement on planted faults, where both must fail; worst slack of the `eco_vt` layout, one mode and corner a session |
| `make clock-report`, `scan-shift`, `check-final`, `path-report` | own clock, scan shift, final-database and worst-path reports |
| `make views` | hand-off views: GDS, abstract LEF, late and early Liberty at SS and FF, netlist, SPEF, SDC for each mode and corner, scan chain order |
| `make check-views` | the views against each other and against sign-off's reports |
| `make check-views-broken` | the same check on a damaged copy of the views, which must fail |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input |

## Open items

- The design is about twice its planned size (101,477 synthesized cells
  against about 50,000 planned) at TAPS = 3, with every unit at its
  specified size. The die is therefore 204.5 x 204.7 um, not the planned
  190 x 150 um.
- Power is lower than release 1.0's by only 0.018 mW (0.02%) in full-6,
  less than a later change of the flow could move it either way. The Vt
  recovery stage takes 0.24 mW more (run vt-2, SIGNOFF PASS on full-6's
  layout), but it is not in `make signoff`, and its search reads an
  incremental timing state whose worst slack was seen wrong (its judgement
  re-times the design; runs/vt-2.rst, "Weaknesses"). A release with it needs
  it in `make signoff` and one run from an empty folder.
- `make signoff` ends with exit status 2 whenever the run's figures have moved
  from the committed runs/signoff.csv by more than the record check allows,
  as in full-6 against release 1.0's record; `signoff run --record` then
  writes the record again, and only a run that matches it passes.
- The ECO's router stops with DRT-1231 where a pin crosses or touches a
  global routing grid line and its only access point lies on the far side
  (run eco-plain). It happened in every run of release 1.0's layout and in
  no round of runs dev-1 and full-6. The stage retries, routing the stopped pin's net
  afresh. A grid that steps with the rows was not tried.
- The hand-off models pass their check with little to spare: the largest
  difference from sign-off in full-6 is 24.9 ps against the 25 ps allowed,
  and the port paths on which that allowance was based now call for 25.9 to
  27.1 ps (doc/integration.rst). The allowance was not changed.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and
  changes nothing at the ports that the specification pins down. The
  main-bench check on the OKAY time limit of a cut write fails only after
  another check (runs/bench-broken.rst).
