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
which `make signoff` does not run, and release 1.2's functional ECO, which
`make signoff` runs after release 1.1's sign-off; release 1.1's stages are
those of 92ce8ce.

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

### Release 1.2, in progress

Release 1.2 adds STATUS bit 11, output_clipped, which tells the
transceiver DSP whether `sat16` clamped a sample of the last output capture
(doc/interface.rst, "Output clipping flag"). It is made as a functional ECO
on release 1.1's final database (doc/plan.rst, "Output clipping flag"), and
it brings hand-off timing models that follow sign-off (run views-2).

- The change exists only as patches in eco/ (RTL, reference model and
  benches), which `make clip-sources` applies to copies in `build/clip/src`.
  The RTL, benches and flow of release 1.1 are unchanged, so `make` still
  builds release 1.1's database.
- `make clip` synthesises the patched RTL with the release's settings and
  runs the ECO (`flow/scripts/clip_eco.tcl`) on release 1.1's final
  database: 40 new cells, five of them scan registers on clock leaves of
  their own clock sources, 88 nets rerouted, 0 cells moved, in 38 min 41 s
  (run clip-2).
- signoff/urmia_dpd_clip.toml signs the result off with the same locked
  limits, its own design file on the patched copies, the patched synthesis
  as `files.synth`, a `[frozen]` table generated from the ECO's own lists
  (signoff/urmia_dpd_clip.frozen.toml) and its own goals. `make signoff`
  signs off release 1.1 as before and then builds and signs off the ECO
  with release 1.1's own checks repeated on its layout (flow/clip_checks.mk).
- The models: each corner has a late and an early Liberty library whose
  arcs carry the block's derates and port load, and the check times 30 ports
  (run views-2, on full-6's layout).

Release 1.2 is not signed off. Its ECO was run four times on copies of
full-6's results (runs clip-1 to clip-4, each record in runs/), and no
`make signoff` from an empty folder of one commit, `signoff run --record`
or `--release` of it has been made. In run clip-4, on the flow of the commit that adds its record
(runs/clip-4.rst):

| Target of release 1.2 | Measured in `clip-4` |
|---|---|
| ECO configuration SIGNOFF PASS in func and scan at SS, TT and FF | not met: SIGNOFF FAIL on `goals` (setup); `rtl`, `frozen` and `record` open in signoff/pending; 26 checks pass |
| `equiv` against the patched synthesis, patched benches, gate-level simulation, coverage, mutants | pass: equiv 6 of 6, 12 main-bench and 8 control-bench runs on RTL and on the routed netlist, coverage 99.3% of lines and 97.7% of branches (98.9% and 97.3% by the main bench alone), mutants 27 of 30 and 19 of 20 |
| `rtl` against the patched RTL | fails on the ECO's netlist (registers left without a partner); passes on the patched synthesis (run clip-3); open, signoff/pending |
| `frozen`: pins, pin order, outline, ports, placement, clock tree; M1 to M7 and vias | pins, pin order, outline, ports, placement, clock tree (5 new sinks excepted), M7, V6 and V7 pass; M1 to M6 and V1 to V5 fail on nets that the router rewired beside the ECO's own; open |
| At most 1,000 cells moved, 2,000 nets rerouted (frozen figures) | 0 cells moved (43 added, 3 resized, 0 removed), 125 nets rerouted (91 by the ECO, 34 beside them by the router): met |
| No macro, port, power-grid shape, M7 band or clock-tree buffer moved | met: placement, pins, ports, grid and clock-tree items pass, M7 bands checked by the floorplan check |
| Setup at least +20 ps at SS | not met: +2.0 ps at SS in func mode (scan +4,528 ps), on the flag's own path; +3.4 and +2.7 ps in clip-2 and clip-3 |
| Hold at least +5 ps at FF and SS | +10.0 ps at FF, +31.7 ps at SS, both modes: met |
| Skew targets with 10 ps to spare | met: own skew report at SS, clk_dpd 43.3, clk_half 22.6, clk_qtr 59.6, hclk 36.5, crossings 13.9 (clk_dpd to clk_half) and 60.9 ps (clk_dpd to clk_qtr), 19.1 ps to spare at least; sign-off's worst clock skew 53.4 ps |
| IR drop and die area as in release 1.1 | IR drop 2.75%, die 41,852.6 um2: met |
| ECO stage at most 90 min on 8 threads | 38 min 25 s (clip-4) |
| Hand-off models: no port more than 5 ps optimistic, none more than 20 ps pessimistic | 1.3 ps optimistic at most (met); envelope outputs 31.5 ps pessimistic at SS (not met). Run views-2 on full-6's layout, and `make check-views-clip` on clip-4's (pass: -31.5 to +1.3 ps at SS, -20.8 to +0.6 ps at FF; its broken copy fails) |
| Own checks of release 1.1 on the ECO's layout | pass in clip-4: scan shift through all 8 chains, floorplan and scan targets (M7 bands kept), skew and crossing reports at SS and FF, ECO timing table, frozen table against the ECO's lists, four-state simulation of the patched RTL; each fails on its broken input |
| Release 1.1's configuration in the same run, record unchanged | not run: the ECO ran on copies of full-6's results |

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
`signoff run --early` on the placed database. Beside it, in a make of its
own, `make ci-clip` applies release 1.2's patches and runs the ECO
configuration's lock, design and bench checks on the patched copies. A dry
run on a clean clone of commit bbf0c93 with an empty `HOME` and the
machine's `PATH` passed in 17 min 35 s.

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
| `make repair-gates`, `repair-gates-broken` | every run of the repair bench on the final netlist in Verilator, with the kit's cell models. The broken copy has the D input of the slave's hresetn sample flop tied high, and its run reset_low must fail there |
| `make views` | hand-off views: GDS, abstract LEF, late and early Liberty at SS and FF, netlist, SPEF, SDC for each mode and corner, scan chain order |
| `make check-views` | the views against each other and against sign-off's reports |
| `make check-views-broken` | the same check on a damaged copy of the views, which must fail |
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input; then the same for release 1.2's functional ECO (`signoff-release`, `signoff-clip`) |
| `make clip-sources`, `clip-synth`, `clip` | release 1.2: patched copies of the RTL, model and benches in `build/clip/src`, their synthesis with the release's settings (variant `clip`), and the functional ECO on release 1.1's final database to GDS |
| `make clip-checks` | release 1.1's own checks on the ECO's layout (scan shift, floorplan and scan targets, skew and crossing reports, each with its broken input), the ECO's timing table before and after, the four-state simulation of the patched RTL, and the frozen table against the ECO's own lists |
| `make views-clip`, `check-views-clip`, `check-views-clip-broken` | hand-off views of the ECO's layout and their check against the ECO's sign-off |
| `make clip-image` | the ECO's final layout with its cells highlighted |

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
- Release 1.2 is not signed off (see "Release 1.2, in progress"). Its ECO
  ran on copies of full-6's results (runs clip-1 to clip-4), not from an
  empty folder, and the ECO's configuration has open items in
  signoff/pending: the frozen check of M1 to M6 and their vias fails on
  nets that the detailed router rewires beside the ECO's own, clock trunks
  among them, which the ECO does not yet hold; the `rtl` check reports
  registers of the ECO's netlist as differing from the patched RTL while
  `equiv` proves the netlist equal to the patched synthesis and the same
  `rtl` check proves that synthesis equal to the patched RTL (run clip-3);
  and the record has no rows for the configuration yet. No `make signoff`
  from an empty folder, `--record` or `--release` run of release 1.2 was
  made.
- The hand-off models of run views-2 give the envelope outputs 31.5 ps (SS)
  and 20.6 ps (FF) less slack than sign-off, over the 20 ps allowed for
  pessimism: sign-off credits the clock tree that they share with
  `env_clk`, which a Liberty model cannot carry. One attempt was made. The
  check allows -33 to +2 ps on those ports and -2 to +2 ps on the others.
- Five mutants survive (see `runs/mutants-2.rst`). Each was examined and
  changes nothing at the ports that the specification pins down. The
  main-bench check on the OKAY time limit of a cut write fails only after
  another check (runs/bench-broken.rst).
