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

![Routed lane](runs/rbs_lane_route.png)

The design is **not signed off**. The lane (pictured, routed) gives SIGNOFF
PASS in a whole sign-off run. The top is routed to GDS with no detailed
route or antenna violation, and its whole sign-off run passes every check
but the few listed under Open below. Both benches pass with one output
sample per beam per cycle.

The RTL is frozen at commit 9d347cf. A later RTL change needs a reason from
a report, a review finding or a failing test, named in its commit message and
in the run record that follows it.

## Targets and results

The targets are the specification's; figures come from the runs named, which
are described in `runs/`. "Top run E" is the top built at commit 18e88b3 and
judged with a whole `signoff run`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, lane | 8.51 ns | setup +0.235 ns, hold +0.020 ns, every mode and corner | lane sign-off, rebuilt |
| Core clock, top | 8.51 ns | setup -0.008 ns on 1 endpoint (func, mbist), hold +0.031 ns | top run E sign-off |
| Core clock, flat across the hierarchy | 8.51 ns | setup -0.008 ns, hold -0.058 ns (fast); lane boundaries +2.611 / +0.023 ns | flat timing on top run E |
| Lane latency, port to port | at most 13 cycles | 8 cycles | lane bench `workload` |
| Latency spread over slots | 0 | 0 | lane bench `workload` |
| Output samples per beam per cycle | 1.0 | 1.0 (lane and top) | benches `workload` |
| Lane utilization | 53% | 53.04% placed, 57.07% routed | lane sign-off, rebuilt |
| Lane outline | about square, 2.5:1 top | die and core 1,070 x 854.28 um (core 1,069.92 wide) | lane sign-off, rebuilt |
| Top outline | about 2.5:1 | die 4,480 x 1,805 um (2.48:1), core 4,419.36 x 1,742.58 um | top run E |
| Channels between lanes | at most 30 um | 30 um, floorplan check passes | top run E |
| Static IR drop per rail | 0.5% lane, 1.1% top at the workload's power | lane 0.078%, top 0.62% (VDD) and 0.53% (VSS) | lane sign-off, top run E sign-off |
| Supply current density at 1.25 times peak | under 70% of the LEF's DC limits | lane passes, top worst 54.4% of the LEF limit (Metal1 pin) | current density check on both sign-off runs |
| DRC, LVS, antennas | none | lane 0, clean, 0; top 98 DRC markers (TopVia1), LVS clean, antennas 0 | sign-off runs |
| Global route overflow, top | 0 | 0 (25,500 in the previous floorplan) | top run E |
| Coverage, lines and branches | 90% | lane 99.5% / 99.4%, top 97.5% / 94.7% | function checks |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | lane 30 of 30 / 16 of 20, top 23 of 30 / 18 of 20 (open) | sign-off runs |
| BIST through the TAP on the final netlists | all 17 macros pass | pass, and a stuck bit is caught | BIST simulation on top run E |
| Scan shift through every chain | every chain | all 20 chains of the top (16 through the lanes) and the lane's 4 | scan shift simulation on top run E |

## Open

These items stand in `signoff/pending` with their figures:

- top setup: -0.008 ns on one endpoint, from the configuration gain
  register to beam 0's gain product;
- top slew and load: 15 slew and 11 load misses at the slow corner on long
  nets (antenna diodes on lane output nets, configuration bus drivers) and
  2 SRAM address pins at typical;
- top clock slew: 159.7 ps against 150 ps on 2 clock pins;
- top DRC: 98 markers (TV1.a, TV1.b) on TopVia1 where each bank's Metal5
  straps end partly under a TopMetal1 strap, at the east end of every bank;
  two of the nine rule decks had not finished after 130 minutes and were
  stopped;
- top mutants: 23 of 30 against a bar of 26 (three need a faulty memory
  model);
- flat timing: the setup miss above and a hold miss of -0.058 ns at the
  fast corner on one top register.

A repair on the routed database's extracted parasitics is the next step for
the first three, and the SRAM grid's straps must stop short of the
TopMetal1 straps at the bank edges for the DRC markers. A first attempt inside the routing stage made slews worse
and was not kept (top routing record, section 7).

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
placement with its floorplan check and early sign-off, and the top's early
sign-off on its synthesized netlist. `.ci/run` installs what is missing and
calls it.

`make signoff` builds both levels from a clean checkout to GDS and the
hand-off views, runs `signoff` on each level and then the project's own
checks: `make reset-sim macro-reset bist-sim scan-sim flat-timing
current-density`. It takes several hours, most of them in the detailed
routing of both levels and in the top's DRC. `make handoff` collects GDS, LEF,
Liberty for three corners, netlist, SPEF, SDC and pin order of both levels
in `build/handoff`.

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
