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

![routed layout](runs/layout_full-13.png)

The picture is the final layout of run `full-13` after its ECO rounds: the
twelve table macros and the two capture macros in a band across the middle,
the supply capture at the bottom, and the M7 wires between the reserved
bands.

## Status

**Run `full-13` signs off the current RTL in one `make signoff` from an empty
folder** (runs/full-13.rst). It ran in a clean clone of commit 3a78aec with
`build/` linked to an empty folder, 8 threads pinned, from 13:44 to
17:38 UTC on 2026-12-27 (3 h 54 min). The sign-off command inside it gives
`SIGNOFF PASS urmia_dpd: 29 passed`, and `make signoff` ended with exit
status 0, every own check passing and failing on its broken input.
`signoff run --release` on the same build, in a clone of 9ad9d78 beside
the project's lock, gives `SIGNOFF PASS urmia_dpd: 29 passed` (16:43 to
17:34, beside it on the other 7 cores), and `signoff run --record` gives
`SIGNOFF PASS urmia_dpd: 28 passed` and wrote runs/signoff.csv with no
change. The commits after 3a78aec change only a probe, documents
and records, none of them an input of `make signoff`.

full-13 lays out the RTL of commit c00c4e9: release 1.1.1's repairs, with
the record reset when `rst_n` cuts the readback after `hresetn` short
(interface specification, section Both resets). The repair bench's run
`rst_readback` fails on commit 251ad8b's RTL and on full-11's final netlist,
and passes on the repaired RTL and on full-13's final netlist (9 of 9 runs
at gate level).

Run full-12 (runs/full-12.rst) had reached the same layout in four pieces in
one folder, as the flow changed: a scan_en bound in the flow's SDC for the
tree stage's hold-setup check, and a hold phase at FF in scan mode in the
ECO's timing round for `hresetn` into the AHB slave's sample flop. full-13
gives the same final netlist (equal SHA-1) and parasitics, and every
sign-off figure equal to full-12's. The figures below are full-13's.

| Target (the specification's) | Measured in `full-13` |
|---|---|
| Throughput at least 983.04 MS/s | 1000 MS/s (signoff bench) |
| Latency at most 44 clk_dpd cycles | 32 cycles (signoff bench) |
| Setup at SS and FF, both modes, with OCV | +26.3 ps at SS (functional mode) |
| Hold at SS and FF, both modes | +10.0 ps at FF and +28.9 ps at SS in both modes; +16.2 ps at TT |
| Insertion delay clk_dpd at most 350 ps, divided clocks at most 420 ps | clk_dpd 280.5, clk_half 266.3, clk_qtr 304.0 ps at SS, extracted, at the latest sink (own clock report, both modes) |
| Skew at most 80 ps in each domain and at crossing registers | clk_dpd 45.0, clk_half 34.2, clk_qtr 47.8, hclk 43.2; crossings 34.0 (clk_dpd to clk_half) and 41.6 ps (clk_dpd to clk_qtr) at SS |
| Clock slew at most 60 ps at TT (sign-off) | 38.2 ps at worst (clocks, 28 of 28 items) |
| Slew, capacitance and fanout (sign-off) | met at SS, TT and FF (electrical, 13 of 13 items) |
| SLVT at most 35% of cells | 12.7% (12,854 of 100,979 cells in the ECO's count) |
| Static IR drop at most 3% per rail | 2.74% at worst, power 87.74 mW |
| Die area at most 41,853 um2 (outline frozen at RTL freeze) | 204.498 x 204.660 um, 41,852.6 um2 |
| Cells (planned about 50,000) | 101,375 synthesized, 101,003 placed, 15 macros, TAPS = 3 |
| DRC, LVS, routing | pass (router 0 markers, both ECO rounds 0 markers, each in one attempt) |
| Mutants (85% of 30, 70% of 20) | 27 of 30 (90.0%) by the main bench, 19 of 20 (95.0%) by the control and repair benches |
| Coverage of lines and branches (90%) | 99.4% and 98.7% by all benches, 98.5% and 97.0% by the main bench alone |
| Gate-level simulation, equivalence, RTL proof, crossings, structure | pass on the routed netlist |
| Scan shift through every chain, four-state reset simulation | pass, 8 restitched chains of 2,410 bits; each fails on its broken input |
| Repair bench on the routed netlist (`make repair-gates`) | pass, 9 of 9 runs on full-13's final netlist in `make signoff`; the broken copy fails reset_low |
| M7 reservation, at least a third | 6 bands, 1,068 of 3,195 tracks (33.4%) on the frozen die; the broken copy (bands one track narrower) fails |
| Hand-off views agree with sign-off | pass, every part; the envelope outputs' models lie +1.2 ps (SS) and +0.5 ps (FF) from sign-off less its reconvergence credit of 30.8 to 39.1 and 20.6 to 26.2 ps; the broken copy fails on each of its faults |

### Release 1.1.1, the RTL repairs

- The AHB slave samples the `hresetn` pin at each hclk edge
  (`u_clock_reset.hresetn_level`), so a transfer in the first cycle after the
  release is taken and held until the readback ends, and no transfer is taken
  while the pin is low. The pin's release is timed against hclk, as AHB-Lite
  releases it (interface specification, section Resets).
- A CORR_SUM read gets ERROR while a correlator pass runs.
- The ENV_DELAY generation has 10 bits, more than a capture and its pass can
  wrap, so an update never matches the record after a round of writes.
- The RTL's assertions are off in test mode, where scan shift loads every
  register.
- A readback that `rst_n` cuts short resets the record, which is then
  replayed with its reset values (laid out in full-12).
- At least a third of the M7 tracks is reserved: 6 bands of 178 tracks, 1,068
  of 3,196 (33.4%), where release 1.1 had 177 a band (1,062, 33.2%). The
  floorplan check and the views check fail under an exact third.
- A third bench, `urmia_dpd_repair_tb` (tb/urmia_dpd_repair_tb.sv), tests each
  repair: every run fails on release 1.1's RTL and passes on the repaired RTL
  (run rst_readback fails on the RTL of commit 251ad8b and on full-11's final
  netlist; it was not run on release 1.1's).
  The sign-off command runs it on RTL in its coverage and mutant checks, and
  `make repair-gates` runs it on the final netlist. The released benches are
  unchanged.
- The interface specification, the plan and the integration notes are brought
  to the repaired block, with the additions and corrections of the capture,
  pass, reset and update rules (the Urmia-DPD interface specification).

### Release 1.1.1 against release 1.1

| Figure | 1.1 (`full-6`) | `full-7` | `full-9` | `full-11` | `full-12` |
|---|---|---|---|---|---|
| Synthesized / placed cells | 101,477 / 101,286 | 101,572 / 101,367 | 101,572 / 101,372 | 101,572 / 101,364 | 101,375 / 101,003 |
| Die (um) | 204.498 x 204.660 | 204.552 x 204.660 | 204.498 x 204.660 | 204.498 x 204.660 | 204.498 x 204.660 |
| M7 tracks reserved | 1,062 of 3,195 (33.2%) | 1,068 of 3,196 (33.4%) | 1,068 of 3,195 (33.4%) | 1,068 of 3,195 (33.4%) | 1,068 of 3,195 (33.4%) |
| Setup at SS, both modes | +23.6 ps | +26.9 ps | +23.1 ps | +23.0 ps | +26.3 ps |
| Hold at FF / SS, both modes | +10.0 / +31.7 ps | +9.8 / +27.8 ps | +3.4 / +17.2 ps (scan mode; functional +10.0 / +27.6) | +2.8 / +16.7 ps (scan mode; functional +10.0 / +27.5) | +10.0 / +28.9 ps (both modes) |
| Worst clock slew at TT (sign-off, at most 60 ps) | met | 41.0 ps | 182.2 ps | 29.8 ps | 38.2 ps |
| Power at TT (sign-off) | 87.73 mW | 87.89 mW | 87.81 mW | 87.89 mW | 87.74 mW |
| Static IR drop | 2.75% | 2.76% | 2.76% | 2.76% | 2.74% |
| ECO route attempts, clock / timing round | 1 / 1 | 1 / 1 | 1 / 1 | 1 / 1 | 1 / 1 |
| `make signoff` from an empty folder | 3 h 29 min | 4 h 3 min, beside other jobs | 3 h 46 min | not from empty: full-9's stages to placement | begun from empty, resumed three times in the same folder as the flow changed |
| Sign-off verdict | SIGNOFF PASS, and at `--release` | FAIL: goals (die area) | FAIL: clocks, rtl (and the stale die-area row) | SIGNOFF PASS, and at `--release` (at 251ad8b) | SIGNOFF PASS, and at `--release` (at 5de0873) |

full-13, one `make signoff` from an empty folder in 3 h 54 min, gives every
figure of full-12's column, with the same final netlist and parasitics.

The track counts differ in their total because full-7's figure is the count
of the floorplan check on a die one site wider.

### Release 1.2, deferred

Release 1.2 was to add STATUS bit 11, output_clipped, as a functional ECO on
release 1.1's routed database. It is deferred and not in release 1.1.1:
STATUS bit 11 reads 0 (interface specification, section Output clipping flag, describes
the planned bit). Its patches (eco/), ECO script (flow/scripts/clip_eco.tcl),
make files (flow/clip.mk, flow/clip_checks.mk, flow/clip_config.mk) and
sign-off configuration (signoff/urmia_dpd_clip.toml) stay in the tree,
outside `make signoff` and CI. They run at commit 06c874e, on release 1.1's
database: `make signoff` there builds release 1.1 and then the ECO. Runs
clip-1 to clip-4 (runs/) are their records, and the configuration's open
items stay in signoff/pending. The hand-off models that came with that work
(late and early Liberty per corner, run views-2) are part of the flow and of
release 1.1.1's views.

### Release 1.1

Release 1.1 is commit 92ce8ce, signed off by run `full-6` (runs/full-6.rst):
`signoff run --release` gave SIGNOFF PASS with the release bars in both modes
at SS, TT and FF, and every own check passed. Its record of sign-off is
runs/signoff.csv, which this work keeps. To rebuild release 1.1, check out
commit 92ce8ce in a clean clone, link or create an empty `build/`, and run
`make signoff` (3 h 29 min on 8 threads in `full-6`).

### Release 1.1 against release 1.0

Release 1.1 changes the flow from the clock tree on, with the RTL, both
modes' constraints, the sign-off configuration, the outline, pins, power grid
and M7 bands unchanged:

- Hold is repaired one corner a session at the tree stage, after global
  routing and in the ECO's timing round (plan, section Hold repair), with
  release 1.0's margins. Output ports get the 20 ps hold guard of the inputs.
- A fanout limit of 64 applies from the tree stage on (plan, section Fanout
  limit), and the buffers that the tree stage's design repair adds are sized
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
| Power at TT (sign-off) | 87.75 mW | 87.73 mW | less: met, by 0.018 mW | 87.74 mW |
| Setup at SS, both modes | +23.5 ps | +23.6 ps | at least +20: met | +26.3 ps |
| Hold at FF / SS, both modes | +9.5 / +28.4 ps | +10.0 / +31.7 ps | at least +5: met | +10.0 / +28.9 ps (both modes) |
| Least spare against an 80 ps skew target (clk_dpd to clk_qtr) | 16.9 ps | 19.4 ps | at least 10: met |
| ECO route attempts, clock / timing round | 3 / 2 (`full-5`) | 1 / 1 | one each: met | 1 / 1 |
| `make signoff` from an empty folder | 4 h 48 min (`full-5`) | 3 h 29 min | | begun from empty, resumed three times in the same folder as the flow changed |

The saving in power is small because hold buffers draw little: sign-off's
power by instance puts full-4's 5,394 at 0.017 mW in all, while the macros
draw 74.24 of the 87.75 mW (runs/full-6.rst, "Power"). A later stage, `make
vt-recovery` (plan, section Vt recovery), is not part of `make signoff` or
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
| tb/ | main bench `urmia_dpd_tb`, control bench `urmia_dpd_ctrl_tb`, repair bench `urmia_dpd_repair_tb`, AHB master, SRAM models |
| tests/ | cases/: four-state reset simulation (xcheck), scan shift simulation (scan), the repair bench on the final netlist (repair) and the main bench on damaged RTL (bench_broken); no fixture is taken from elsewhere |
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
`signoff run --early` on the placed database. The sign-off step's coverage
and mutant checks also run the repair bench. Dry runs on clean clones of
commits a1e37f0, c5f123d, 6bc0be5, 64c8839, 571fe22, f1224b0, d9f6b51,
5de0873 and 9ad9d78 with an empty `HOME` and the machine's `PATH`, each on 7
cores while a full run used the others, passed in 20 min 43 s, 22 min 42 s,
22 min 5 s, 20 min 27 s, 28 min 7 s, 26 min 40 s, 26 min 10 s, 28 min 46 s
and 21 min 44 s, over the 20 minutes that CI aims at. On commit ea7c581,
with the machine otherwise idle, it passed in 17 min 40 s. The commits after
ea7c581 change documents only, and were not dry-run. On
571fe22 and f1224b0 the benches cover 99.4% of the lines and 98.7% of the
branches. Their floorplan check read the frozen outline (`PASS
m7_reservation: 6 bands, 1068 of 3195 M7 tracks (33.4%)`).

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
| `make eco` | two rounds on the routed database: clock branches balanced on extracted arrivals (variant `eco_clock`), then setup repair and slew splitting with both corners, and hold repair one corner a session, with a phase at FF in scan mode, on its parasitics (variant `eco`, which sign-off and every later report read) |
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
| `make signoff` | the whole flow to GDS, then the sign-off command and our own checks, each also run on a broken input, then the views and their check |

## Open items

- The ECO's scan-mode hold phase is the only repair of the flow that reads
  the scan mode's SDC. The tree stage and global route repair hold with the
  functional SDC alone, so a scan-mode miss on a path that functional mode
  does not check (an AHB input's hold, or `scan_en`) is first repaired in
  the ECO's timing round.
- The flow has no clock slew check of its own. The sign-off command's clocks
  check measures slew at TT, and the tree stage limits each leaf to the
  cluster size of 20 clock sinks (run full-11, 29.8 ps at worst).
- A detailed route of this block holds about 31.5 GB of the machine's 47 GB.
  With a sign-off run beside it, the out-of-memory killer stopped full-11's
  router; the two must not run at once.
- Sign-off's rtl check failed on full-9's final netlist and passes on
  full-7's and full-11's, which come from the same synthesized netlist (run
  rtl-1). We did not find what in full-9's layout made it fail, so another
  layout of this design may meet the same fault.
- The design is about twice its planned size (101,572 synthesized cells
  against about 50,000 planned) at TAPS = 3, with every unit at its
  specified size. The die is therefore 204.5 x 204.7 um, not the planned
  190 x 150 um.
- The AHB slave's sample of `hresetn` relies on the pin's release coming
  after an hclk edge and in time for the next, as AHB-Lite releases it. A
  release inside the setup window of that flop is outside the specification
  and untested. The assertion of the pin stays asynchronous, and a sample
  taken as it falls may settle either way.
- The repair bench's run rst_readback lets `rst_n` fall at most at 95% of
  the wait that it measures for a read held across `hresetn`, because that
  wait includes the read's own crossing after the readback. The probe
  tests/probes/readback_end (the repair bench with the host sequencer's
  state, alive_ok and record_reset printed; run readback-end-1, RTL of
  7df8ec8) shows why: at 95% (hclk cycle 861) the fall cuts the readback
  and record_reset fires; at 99% (cycle 897) and 100% (cycle 907) the
  readback had ended 25 and 75 ns before alive_ok fell, so the record is
  rightly kept and the bench's expectation of reset values does not apply.
  The bench does not itself tell a fall after the readback from one within
  it, so points above 95% are not in its runs.
- The RTL's assertions are off for the whole of test mode, not only during
  scan shift, so functional checks such as `live_copy_never_written` are not
  made in scan capture cycles either.
- The sign-off command runs the repair bench on RTL only (coverage and
  mutants), not at a release and not on netlists; `make repair-gates` runs it
  on the final netlist.
- `make signoff` ends with exit status 2 whenever the run's figures have moved
  from the committed runs/signoff.csv by more than the record check allows;
  `signoff run --record` then writes the record again, and only a run that
  matches it passes.
- The ECO's router stops with DRT-1231 where a pin crosses or touches a
  global routing grid line and its only access point lies on the far side
  (run eco-plain). It happened in every run of release 1.0's layout and in
  no round of runs dev-1, full-6, full-7, full-9 and full-11. The stage retries, routing the
  stopped pin's net afresh.
- Release 1.2's functional ECO (deferred, see above) has open items of its
  own in signoff/pending: the frozen check of M1 to M6 and V1 to V5 fails on
  nets that the detailed router rewires beside the ECO's own, `rtl` reports
  registers of the ECO's netlist as differing (a tool row), the record has no
  rows, and setup at SS is +2.0 ps against its goal of +20 (run clip-4).
  The tool row was not tried again with sign-off 1.6d: it needs release
  1.1's layout rebuilt at commit 06c874e and the ECO on it (about 4 hours),
  whose detailed route cannot share the machine's memory with another.
- The hand-off models give the envelope outputs less slack than sign-off by
  the clock reconvergence credit of the tree that they share with `env_clk`,
  which a Liberty model cannot carry: 26.8 to 31.8 ps at SS and 18.0 to
  20.8 ps at FF in full-11, 30.8 to 39.1 and 20.6 to 26.2 ps in full-12
  (whose model leaves `env_data[1]` and `env_data[10]` 2.0 ps of hold at FF,
  where sign-off gives 27.8 and 27.7), 26.6 and 17.8 ps in full-9, 43.4 and 29.0 ps in
  full-7 (run views-3). The views check measures
  that credit on the netlist and SPEF for each such port and holds the models
  to -2 to +2 ps of sign-off less it.
- Three mutants of the main bench survive in full-7, full-9, full-11 and
  full-12 (numbers 18, 22 and 25 of sign-off's mutant check: output packer,
  tap 0's bus clock gate, a table macro's enable). They are three of the five
  that run mutants-2 examined (runs/mutants-2.rst), and none changes what the
  specification pins down at the ports. One mutant of the control and repair
  benches survives too (number 96, 19 of 20 caught: the command receiver's
  `state == IDLE && request_sync` held at 1 for `command_address`,
  rtl/dpd_command_receiver.sv line 85). The probe
  tests/probes/mutant_lockstep runs every bench with a mutant copy of the RTL
  beside the design and compares every output port in every cycle (run
  lockstep-1, runs/lockstep-1.rst): in 26 runs no port differs, while the
  copy's command field differs in 1,468,290 samples, all with the receiver
  in IDLE. No bench can catch it under stimulus that follows the
  specification, so no test was added. This rests on simulation, not on a
  proof, and sign-off counts it as a survivor.
