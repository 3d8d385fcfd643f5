# cichlid-rbs: sub-channel rebanding switch

cichlid-rbs is the sub-channel rebanding switch of a flexible-bandwidth
satellite payload processor, one per polarization, in IHP SG13G2 at
117.5 MHz. It takes four beams of 16 time-interleaved slots from the
channelizer, realigns and frequency-shifts up to eight carriers per beam in a
lane (`rbs_lane`, hardened once and placed four times), stores each lane's
frames in a ping-pong pair of bank SRAMs, and reads them through a
slot-mapped crossbar with gain and saturation into four output beams for the
beamformer. The top (`rbs_top`) also holds the slot map, a 32-bit AHB-Lite
slave, memory BIST and a test access port: 17 SRAMs and about 86,000
instances in all.

![Routed top: four lanes in a row on the south edge, bank pairs and the slot map to the north](runs/rbs_top_route.png)

Both levels are **signed off**: in the closing build, run R, every stage
of both levels was made in one fresh clone whose build folder began empty,
at commit a7eb01c, and `make signoff SIGNOFF_RECORD=--record` gave SIGNOFF
PASS for `rbs_lane` and for `rbs_top`, in the plain run and in the
`--release` run of each (`runs/rbs_top_closure.rst`, sections 37 and 38).
The top is routed to GDS with no DRC (main decks), LVS or antenna
violation, meets setup, hold, slew, load, fanout and clock-slew limits in
every mode and corner, and its mutant check catches 27 of 30 against a bar
of 26, since the bench's BIST now runs against SRAM models with a stuck
read bit (`runs/function.rst`, section 5). Both benches pass with one output sample per beam per cycle.
The top's timing through the lane's views and flat timing agree within
4.0 ps on every lane port in run R,
since each lane output whose top loads lay more than 50 um away gets a
buffer at its pin.
Release 1.0 (commit 823f7d2) is kept below for its record.

The RTL is frozen at commit 9d347cf. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message and
in the run record that follows it. Such changes followed at commit
6a03c39 (failing bench run `bist_reset`) and commit 9b2f23f (the sign-off
`sdc` check of release 1.0, which rejected the bound from `hresetn` into
the core side's crossing reset synchronizer).

The top's DRC runs the kit's main rule decks only, as a release run of a
design over 10,000 cells does (`[decks] extra_rules = false` in
`signoff/rbs_top.toml`), so the extra rules are not checked on the
closing build's top. On run N's GDS the extra decks ran in a run of their
own for over three hours: seven of nine ended, and one of them marked one
Metal3 shape under the minimum area (M3.d, 0.114 um2 at (609.2, 922.2)
um); the other two had not ended when that work landed
(`runs/rbs_top_closure.rst`, section 25). On run O's GDS one part of the
extra deck ended with 0 markers before the run was stopped, and on run P's
GDS the extra decks were not run, nor on run R's. On run Q's GDS they ran in a run of
their own beside its sign-off; the wells, front-end and back-end decks and four of the six parts of the
extra deck ended with 0 markers, and the other two (part 0, with most of
the front-end and fill rules, and part 4, the latch-up rules LU.c and
LU.c1) had not ended after two hours and were stopped (section 36). The lane's plain
sign-off runs the extra decks and passes.

## Targets and results

The targets are the specification's, but for the lane-edge row, which is
the project's own check. Every figure below is from run R (commit
a7eb01c), its sign-off runs and the project's own checks on the same build
(`runs/rbs_top_closure.rst`, sections 37 and 38), where run R gave the
same figure as run Q to the last digit.

| Target | Specification | Measured |
|---|---|---|
| Core clock, lane | 8.51 ns | setup +0.189 ns, hold +0.055 ns, every mode and corner |
| Core clock, top | 8.51 ns | setup +0.702 ns, hold +0.055 ns, every mode and corner |
| Core clock, flat across the hierarchy | 8.51 ns | setup +0.549 ns (slow), hold +0.054 ns (fast), every mode |
| Lane edges, top's run against flat timing | within 10 ps on every path (the project's `edge-views`) | met: at most 4.0 ps over all 616 lane ports (hold, slow); worst hold across an edge +0.0545 ns flat, +0.0547 ns through the views (run P: 10.7 ps, not met) |
| Lane latency, port to port | at most 13 cycles | 8 cycles (lane bench `workload`) |
| Latency spread over slots | 0 | 0 |
| Output samples per beam per cycle | 1.0 | 1.0 (lane and top benches) |
| Lane utilization | 53% | 53.12% placed, 57.24% routed |
| Lane outline | about square, at most 915,000 um2 | 1,070 x 854.28 um, 914,080 um2 |
| Top outline | about 2.5:1, at most 8,100,000 um2 | 4,480 x 1,805 um (2.48:1), 8,086,400 um2 |
| Channels between lanes | at most 30 um | 30 um, floorplan check passes |
| Static IR drop per rail at peak workload | 0.5% lane, 1.1% top | lane 0.104%, top 0.904% (VSS; VDD 0.798%); 1.26% summed at 1.25 times (lane and top added, then scaled), against 2% |
| Supply current density at 1.25 times peak | under 70% of the LEF's DC limits | met: lane worst 26.6%; top worst 50.2% on a VSS Metal1 element at (2,619.1, 1,027.7) um |
| DRC, LVS, antennas | none | lane 0, clean, 0; top 0 markers on the main decks, clean, 0 |
| Clock-pin slew at typical | at most 150 ps | lane 50.3 ps, top 54.7 ps |
| Global route overflow, top | 0 | 0 |
| Coverage, lines and branches | 90% | lane 99.5% / 99.4%, top 98.4% / 95.8% |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | lane 30 of 30 / 16 of 20, top 27 of 30 / 18 of 20 (run R) |
| BIST through the TAP on the final netlists | all 17 macros pass | pass, and a stuck bit is caught |
| Scan shift through every chain | every chain | all 20 chains of the top (16 through the lanes) and the lane's 4 |
| Power at peak workload | (plan estimate 185 mW) | lane 40.05 mW, top 244.13 mW with the lanes |

## Closing build: run R

Run R was built in a fresh clone at 8 threads a flow, its build folder
empty, on a machine that had none of the earlier builds
(`runs/rbs_top_closure.rst`, sections 37 and 38). `make lane-final
lane-views` made the lane at commit 184a4b1, and `make signoff
SIGNOFF_RECORD=--record` at commit a7eb01c, which changes no input of any
stage, made the top from synthesis and judged both levels. Every timing,
IR and power figure of both levels is run Q's to the last digit.

| Level | Plain run | `--release` run |
|---|---|---|
| `rbs_lane` | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| `rbs_top` | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

Against run Q, run R adds one test and no design or flow change: the
top's `bist` bench run ends with two BIST runs against SRAM models whose
read data bit 5 sticks at 1 on the chosen macro types
(`tb/rbs_sram_models.sv`, named as each SRAM's model in
`signoff/rbs_top.toml`), and checks that exactly the faulty macros report
fail. That caught two of the three survivors that needed a faulty memory,
and the mutant check passed at 27 of 30; `signoff/pending` is empty and
was removed.

Run Q (commit 67ab9b9) was the first build with the flow that run R uses; its top gave
SIGNOFF OPEN on the mutant check alone (25 of 30).

Against run P (commit 7309b01, sections 26 to 30), run Q changes three
things in the top's flow:

- **Lane outputs** (`flow/rbs_top/lane_outputs.tcl`, commit 93f3b09). The
  lane's view gives each output's delay and slew into a lumped load, and
  in run P the view and flat timing parted in step with the length of top
  wire from a lane output to its first top cell: at most 2.8 ps within
  50 um, up to 10.7 ps at 460 um, where a lane's `sg13g2_buf_1` drove
  0.19 pF with a 1.2 ns slew (section 31). Ahead of the placement stage's
  repair, each lane output with a top load beyond 50 um gets an
  `sg13g2_buf_4` at its pin (128 of 324), and the global-route stage
  stops if any lane output still reaches further.
- **Antenna rounds** (`grt_post.tcl`, commit 23b0e6d). An antenna round
  that leaves a slew, load or fanout miss is followed by one more design
  repair: in the first build two diodes had pushed a net to a fanout of 10.
- **Slow drivers on near-critical paths** (`flow/rbs_top/weak_drivers.tcl`,
  commit 67ab9b9). In the first build one endpoint read -0.269 ns on the
  routed extraction and +0.32 ns on the global-route estimate; its path ran
  gates of drive 1 and 2 into long wires with slews up to 1.54 ns, and the
  worst wire's extracted capacitance was 42% over its estimate. The
  repair stage works on the estimate and could not mend it, and a repair on
  the extracted timing stopped in detailed routing (section 32). The
  global-route stage now gives every driver with an output slew over
  0.75 ns on a path under 0.8 ns of slack a buffer at its pin (12 drivers);
  the routed top then read +0.779 ns in the repair stage and +0.702 ns in
  sign-off.

Of the project's own checks on run Q, all pass, and on run R scan shift, BIST on the final netlist, flat timing, `edge-views`, current density and the floorplan checks pass again with the same figures (section 38): model tests, reset
simulations, macro reset, scan shift, BIST on the final netlist, flat
timing in every mode and corner (setup +0.549 ns slow, hold +0.054 ns
fast), `edge-views` (every lane port within 4.0 ps), current density on
both levels (top worst 50.2%) and the floorplan checks of both levels.

## Release 1.0

Release 1.0 is commit 823f7d2, built and judged by `make signoff
SIGNOFF_RECORD=--record` in a fresh clone (`runs/release.rst`).

| Level | Plain run | `--release` run |
|---|---|---|
| `rbs_lane` | SIGNOFF PASS | SIGNOFF PASS |
| `rbs_top` | SIGNOFF FAIL (failed clocks, electrical; open mutants, sdc) | SIGNOFF FAIL (mutants, clocks, electrical, sdc) |

The top is therefore not signed off. The clocks check failed only on a
stale pending row of run K, under which nothing failed (worst clock pin
57.4 ps against 150 ps); that row is gone, and a later `--only
clocks,electrical` run on the same build passes clocks and leaves
electrical open under its rows. At release 1.0 these rows stood in
`signoff/pending`, each with its best figure and cause (run M removed all
but the mutant row):

- top electrical, slew: `u_map.u_memory.u_macro/A_WEN` at 0.713 ns and
  `g_lane[2].u_banks.g_bank[1].u_memory.u_macro/A_DIN[9]` at 0.699 ns
  against 0.595 ns at the slow corner, each at the end of about 600 um of
  wire from a small driver; the repair stage on the routed database could
  not mend them (closure record, section 10);
- top electrical, fanout: the long-wire buffer `wire13168` of the
  global-route repair drives 27 gates against Liberty's limit of 8;
- top sdc: the bound from `hresetn` to the crossing reset synchronizers on
  `core_clk` is its 10 ns input budget plus one core period (18.5 ns), over
  the check's limit of one core period;
- top mutants: 25 of 30 against a bar of 26; three survivors need a faulty
  memory, which the kit's SRAM models never are, and two are argued
  unobservable at the ports (`runs/function.rst`).

The repair stage on the routed database (`flow/rbs_top/eco.tcl`) is in the
flow, but its full reroute made timing worse on runs J, K and the release
build, so it kept nothing; in runs M to P it found nothing to repair. A trial
that moved cells there and routed every signal net again read setup
-1.056 ns and was not kept (`runs/rbs_top_closure.rst`, section 26).

## Tools

The project needs these installed tools:

- `signoff`, the project's sign-off command; only its SIGNOFF PASS counts as
  signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
- Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout
- the IHP SG13G2 PDK (`$PDK_ROOT`)
- Python 3 (standard library only)

## Test

```
make ci
```

This runs the model tests, the four-state reset simulation, the macro reset
check, both benches with coverage and mutants through `signoff`, the lane's flow through
placement with its floorplan check and early sign-off, the top's early
sign-off on its synthesized netlist, and `stitch-test`, which checks the
SPEF stitcher of flat timing on own cases in `tests/cases`. `.ci/run` installs what is missing and
calls it.

`make signoff` builds both levels from a clean checkout to GDS and the
hand-off views, runs `signoff` on each level twice, once plainly and once
with `--release`, and then the project's own checks: `make model-test
reset-sim macro-reset scan-sim bist-sim flat-timing edge-views
current-density power-report`. `edge-views` compares, for every lane port
in every mode and at both corners, the worst setup and hold slack that the
top's own timing finds through the lane's views with the slack that flat
timing finds, and fails on a difference over 10 ps. Flat timing, in both
checks, reads one SPEF of the whole design per corner, which
`tests/flat_timing/stitch_spef.py` stitches from the top's and the lane's
sign-off extraction, so that each net across a lane's edge is one network
with both its wires. The lane's sign-off runs beside the top's build, and the
top's runs start once the lane's have ended, because they read the lane's
verdict. It takes about four hours on 15 cores, most of them in detailed
routing and in the DRC decks. `make handoff` collects the database, GDS,
LEF, Liberty and SPEF for three corners, netlist, a flat SDC per mode and
the pin order of both levels in `build/handoff`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: package, common wrappers (SRAMs, clock gate, synchronizers, March C- engine), lane, top |
| `tb/` | self-checking lane and top benches |
| `model/` | bit-exact reference model and the vector generators |
| `tests/` | model tests, the benches' generated cases (`tests/cases/`), reset, BIST and scan shift simulations |
| `constraints/` | SDC of both levels for the modes `func`, `shift` and `mbist` |
| `flow/` | flow settings and Tcl hooks per level, driven by make |
| `scripts/` | floorplan and scan check of a placed database |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
