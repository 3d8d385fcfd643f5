# cichlid-rbs: sub-channel rebanding switch

cichlid-rbs is the sub-channel rebanding switch of a flexible-bandwidth
satellite payload processor, one per polarization, in IHP SG13G2 at
117.5 MHz. It takes four beams of 16 time-interleaved slots from the
channelizer, realigns and frequency-shifts up to eight carriers per beam in a
lane (`rbs_lane`, hardened once and placed four times), stores each lane's
frames in a ping-pong pair of bank SRAMs, and reads them through a
slot-mapped crossbar with gain and saturation into four output beams for the
beamformer. The top (`rbs_top`) also holds the slot map, a 32-bit AHB-Lite
slave, memory BIST and a test access port: 17 SRAMs and 116,009 placed
standard cells in all (run S), where the plan estimated 86,000 instances.

![Routed top: four lanes in a row on the south edge, bank pairs and the slot map to the north](runs/rbs_top_route.png)

**Status: release 2.3 built, both levels SIGNOFF PASS, one project target
open.** Release 2.3 is commit c0f1ecf, run Y: release 2.2's layout (commit
3af5d59, run X), with antenna diodes beside every input pin of the lane and
the top but the clocks, every SRAM signal input and every top gate of a
lane output, and the top's TopMetal2 rings 5 um apart on the north and
south edges, judged again by the project's checks with flat timing's
parasitics joined anew. Flat timing reads one SPEF stitched from the top's
and the lane's, in which a coupling capacitor on a lane pin of a net
joined across the lane's edge is written as a grounded one on the pin, as
OpenSTA counts it in the lane alone; the `flat-caps` check holds every
such net's capacitance to the sum of the two SPEFs. `make signoff` on run X's routed
databases gave SIGNOFF PASS for both levels in the plain and in the
`--release` run, and every project check passed, `make layout-rules` (the
strict antenna deck and the TopMetal2 space check, which sign-off's decks
pass on this block) and the lane-edge check (within 4.5 ps) among them.
Peak-workload power is 213.12 mW against the goal of 215 mW. The top's
worst setup slack is +0.059 ns, on a core reset recovery path (run W:
+0.255 ns), and its worst hold +0.033 ns. One target carried from release
2.0 stands in `signoff/pending`: the top's `out1` pin group lies 21.12 um
east of release 1.2's (the top's LEF equals that of run W's sources
rebuilt, byte for byte; `runs/release.rst`, sections 5 and 6). Release 1.2
(commit e8e02f9, run T) remains the last release with release 1.2's pins.
The top's extra rule decks were not run on run X's GDS.

## Targets and results

The targets are the specification's, but for the lane-edge and layout-rule
rows, which are the project's own checks. Every figure is from run Y
(commit c0f1ecf, on run X's routed databases) and its sign-off runs and
project checks, and coverage and mutants from `make ci` at the same
commit. Run Y's sign-off figures equal run X's.

| Target | Specification | Measured (run Y) |
|---|---|---|
| Core clock, lane | 8.51 ns | setup +0.129 ns, hold +0.064 ns, every mode and corner |
| Core clock, top | 8.51 ns | setup +0.059 ns, hold +0.033 ns, every mode and corner |
| Core clock, flat across the hierarchy | 8.51 ns | setup +0.059 ns (slow), hold +0.033 ns (fast), every mode |
| Lane edges, top's run against flat timing | within 10 ps on every path (the project's `edge-views`) | met: within 4.5 ps at the slow corner and 2.6 ps at the fast corner, in every mode |
| Lane latency, port to port | at most 13 cycles | 8 cycles |
| Latency spread over slots | 0 | 0 |
| Output samples per beam per cycle | 1.0 | 1.0 (lane and top benches) |
| Lane utilization | 53% | 53.04% placed, 55.7% routed |
| Lane outline | about square, at most 915,000 um2 | 1,070 x 854.28 um, 914,080 um2 |
| Top outline | about 2.5:1, at most 8,100,000 um2 | 4,480 x 1,805 um (2.48:1), 8,086,400 um2 |
| Channels between lanes | at most 30 um | 30 um |
| Static IR drop per rail at peak workload | 0.5% lane, 1.1% top | lane 0.105%, top 0.696% (VSS; VDD 0.592%); 1.001% summed at 1.25 times, against 2% |
| Supply current density at 1.25 times peak | under 70% of the LEF's DC limits | lane worst 25.1%, top worst 50.2% |
| DRC, LVS, antennas | none | lane 0 (main and extra decks), clean, 0; top 0 on the main decks, clean, 0 |
| Antenna ratio, counted from the metal that joins a diode or driver, and TM2.bR (the project's `layout-rules`) | none over the kit's limit of 200, or up to 220 standing | lane none; top none over 220 and 2 gates at 200.4 standing; TM2.bR none (on run W's sources: 10 gates up to 1254.3 and 2 TM2.bR markers) |
| Clock-pin slew at typical | at most 150 ps | lane 62.1 ps, top 98.6 ps |
| Global route overflow, top | 0 | 0 |
| Coverage, lines and branches | 90% | lane 99.5% / 99.4%, top 98.7% / 96.1% |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | lane 30 of 30 / 16 of 20, top 27 of 30 / 18 of 20 |
| BIST through the TAP on the final netlists | all 17 macros pass | pass, and a stuck bit is caught |
| Scan shift through every chain | every chain | all 20 chains of the top and the lane's 4 |
| Lane supply grid layers | Metal5 and TopMetal1, with Metal1 rails | Metal1, Metal5 (over the SRAMs) and TopMetal1 (floorplan check) |
| Power at peak workload | at most 215 mW (goal; plan estimate 185 mW) | lane 34.31 mW, block 213.12 mW with the lanes (clock trees 26.65 mW) |

The clock trees' budget and runs are in `doc/power_integrity.rst`, section
3.3, and `runs/clock_power.rst`. Release 1.1's figures (run S) are in
`runs/release.rst`, section 1.

## ECO 1: output saturation flag

ECO 1 added SATSTAT (0x0020), one sticky saturation bit per output beam, to
release 1.1's routed top as a patch and a scripted stage, and was released
as 1.2 (`doc/eco.rst`). From release 2.0 on, SATSTAT is part of the RTL,
bench and cases, and the ECO's patch, stage, sign-off configuration and
make targets have left the head. Release 1.2 builds from its own commit,
e8e02f9, with `make signoff`. Its figures are from run T, the release 1.2
build (`runs/release.rst`, section 2).

| Target | Goal | Measured (run T) |
|---|---|---|
| Cells added | at most 2,096 (twice the 1,048 cone cells) | 1,685; 80 swept, 0 moved, 0 resized |
| Nets rerouted | -- | 3,072 |
| `core_clk` setup / hold | positive in every mode and corner | +0.184 / +0.052 ns (release 1.1: +0.702 / +0.055) |
| `fabric_clk` setup / hold | positive | +2.912 / +0.095 ns |
| `test_clk` setup / hold | positive | +6.395 / +0.099 ns |
| Static IR drop | 1.1% | 0.906% |
| Current density at 1.25 times peak | under 70% | 50.5% |
| DRC, LVS, antennas | none | 0 markers (main decks), clean, 0 |

Slack per clock is the worst over the register endpoints of that clock in
the modes `func` and `mbist`. The worst setup path is beam 2's new clamp
flag. Release 1.2's stage did not repeat to the digit from one checkout to
another (a development build gave +0.238 ns and 1,684 cells), because it
took some start nets in the order of their memory handles. Commit 1b79a7b
takes them by name, and two clones gave equal databases that sign off at
+0.180 ns setup with 1,682 cells added (run U, the ECO stage alone from run
T's release top, `runs/rbs_top_eco1.rst`, section 8). Release 1.2 stays
run T's build.

## Build and test

The project needs these installed tools: `signoff`, the project's sign-off
command, whose SIGNOFF PASS alone counts as signed off; OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`); Yosys with `read_slang`, Verilator 5,
Icarus Verilog and KLayout; the IHP SG13G2 PDK (`$PDK_ROOT`); Python 3.

```
make ci         # model tests, the BIST control's bench, the top bench runs beyond sign-off's
                # twelve, reset and macro checks, benches with coverage and mutants,
                # the lane through placement with its floorplan check, early sign-off
make signoff    # both levels from a clean checkout to GDS, sign-off and the project's checks
make handoff    # hand-off views of both levels in build/handoff
```

`.ci/run` installs what is missing and calls `make ci`. `make signoff`
builds both levels to GDS and the hand-off views, runs `signoff` on each
level plainly and with `--release`, and then the project's own checks:
`make model-test reset-sim macro-reset scan-sim bist-sim flat-caps
flat-timing edge-views current-density layout-rules power-report`.
`make flat-caps` compares the capacitance that flat timing counts on each
top net that reaches a lane pin with the net's totals in the top's and the
lane's SPEF. `make layout-rules`
runs a copy of the kit's antenna deck that counts a diode or driver only
from the metal that joins it, and a TopMetal2 space check beside wide
lines (TM2.bR), on both levels' GDS. Sign-off's decks pass both faults on
this block. The power tables go to
`build/power_report/tables`, and `make power-publish POWER_RUN='run S,
commit 238b59c'` renews `doc/power` from them. Release 1.1's part took
1 h 35 min on 15 cores in run S; the whole target took 2 h 40 min on 12
cores in run T, 1 h 28 min on 12 cores in run V, 1 h 5 min for run W's
last leg, from the top's global route, 2 h 9 min on 12 cores for run X,
and 1 h 31 min on 12 cores for run Y, with no flow stage to rebuild.
`make top-extra-decks` runs the kit's extra rule decks on
the top's GDS, which the top's sign-off leaves out as a release run of
over 10,000 cells does.

## Releases

The releases are listed in the following table (`runs/release.rst`).

| Release | Commit | Build | Verdict |
|---|---|---|---|
| 1.0 | 823f7d2 | release run | not signed off: lane PASS; top FAIL on clock slew (a stale pending row), electrical (two SRAM input slews, one fanout), sdc and mutants (25 of 30) |
| 1.1 | 238b59c | run S | signed off: both levels SIGNOFF PASS, plain and `--release` |
| 1.2 | e8e02f9 | run T | signed off: release 1.1 rebuilt unchanged, and ECO 1 (SATSTAT) on the top, SIGNOFF PASS in its own configuration |
| 2.0 | e3dec27 | run V | not released: both levels SIGNOFF PASS, plain and `--release`, at 212.66 mW; the top's `out1` pins moved and one lane-edge check missed |
| 2.1 | 51db10c | run W | both levels SIGNOFF PASS, plain and `--release`, at 212.97 mW, with three RTL faults mended and the lane grid off Metal4; open: the top's `out1` pins (as 2.0) and the lane-edge check |
| 2.2 | 3af5d59 | run X | both levels SIGNOFF PASS, plain and `--release`, at 213.12 mW, with antenna diodes beside the lane's, the SRAMs' and the top's inputs and the TopMetal2 rings 5 um apart; layout rules pass; open: the top's `out1` pins (as 2.0) and the lane-edge check (up to 35.8 ps) |
| 2.3 | c0f1ecf | run Y | both levels SIGNOFF PASS, plain and `--release`, on release 2.2's layout, with flat timing counting the coupling at lane pins; every project check passes, the lane-edge check within 4.5 ps; open: the top's `out1` pins (as 2.0) |

The run-by-run record of the top's closure, runs P to S included, is in
`runs/rbs_top_closure.rst`, and the table of every run in `runs/runs.rst`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: package, common wrappers (SRAMs, clock gate, synchronizers, March C- engine), lane, top |
| `tb/` | self-checking lane and top benches, SRAM models with a stuck read bit |
| `model/` | bit-exact reference model and the vector generators |
| `tests/` | model tests, the benches' generated cases (`tests/cases/`), reset, BIST, scan shift, flat timing, current density and layout-rule checks |
| `constraints/` | SDC of both levels for the modes `func`, `shift` and `mbist` |
| `flow/` | flow settings and Tcl hooks per level, driven by make |
| `scripts/` | floorplan and scan check of a placed database |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes, power, ECO record |
| `runs/` | run table, run and release records, layout pictures |
