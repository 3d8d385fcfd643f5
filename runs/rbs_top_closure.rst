.. ==========================================================================
.. rbs_top_closure.rst           Top closure runs after the first full pass
.. ==========================================================================

=================================
Top closure runs
=================================

Run E (commit 18e88b3, top routing record) left six rows of the pending
list: setup, slew and load, clock slew, DRC, mutants and flat-timing hold.
This record gives the cause found for each, the fix, and the runs that
judged it. Run H was built at commit 2d52ec7 and judged at the commits
that followed it, run K was the last build before the release, the release
build of commit 823f7d2 is release 1.0 (sections 10 and 11), run M at
commit 2cd128c is sections 13 to 16, run N at commit 62a3a96 is the
closing build, every stage of both levels made at one commit (sections 17
to 20), and the repair
stage was first tried on run E's routed database. Every run used 8 threads from
synthesis to GDS.

1 Estimate against extraction
=============================

Run E's slew and load misses were on nets that the flow's estimate had
passed with 30% margin. A least-squares fit of sign-off's extracted net
capacitance to routed length per layer, over the 7,387 nets of 50 um or
more of run E (``flow/common/fit_layer_rc.py``), gave the figures in the
following table, against the platform's estimate.

========= ================== ================== ================== ==================
Layer     Platform estimate  Extraction, typ.   Platform estimate  Extraction
          (fF/um)            (fF/um)            (ohm/um)           (ohm/um)
========= ================== ================== ================== ==================
Metal2    0.169              0.135              2.54               1.12
Metal3    0.183              0.172              1.54               0.96
Metal4    0.166              0.159              0.63               0.71
Metal5    0.086              0.212              0.68               0.79
========= ================== ================== ================== ==================

Metal5 carried a third of its real capacitance in every estimate, and the
top routes its long nets (configuration bus, bank addresses) there. A bank
address net of 516 um on Metal4 and 716 um on Metal5 was estimated at
147 fF and extracted at 303 fF. ``flow/rbs_top/parasitics.tcl`` now sets
the fitted values for every stage, scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off scales them.

Three further causes were found in run E's reports:

* ``test_mode`` had no buffer. The flow holds it by case analysis, so
  ``buffer_ports`` passed it by and repair skipped its constant net: one
  1.39 pF net from the north edge to the four lanes gave the 2.87 ns slews
  on the lane diodes. It is buffered in the resize stage, with the case
  analysis lifted there alone.
* Clock sinks on long branch nets. After run H's first tree six sinks (two
  lane clock pins, registers hung on branch nets of 600 to 1,100 um) were
  over 150 ps at the slow corner. Sinks over ``CLOCK_SINK_SLEW`` now get a
  buffer per 100 um group. Each SRAM also gets its own clock buffer at its
  pin strip.
* TopVia1 at the east end of the banks. The SRAM grid's Metal5 straps
  ended 2 um past each bank, inside the VSS TopMetal1 strap at 905 to
  925 um, and the clipped via arrays there broke TV1.a and TV1.b. Each SRAM
  now has its own macro grid, and a strap end that would fall under a
  TopMetal1 strap is carried past it. pdngen then trims the VSS straps at
  the TopMetal1 strap's far edge, with whole 1 x 23 cut arrays.

2 Resets
========

``hresetn`` and ``jtag_trst_n`` were bounded like ``core_rst_n``, with a
maximum delay that ignored clock latency and no hold check, so removal was
never timed (design review S6). Each is now an input of its own clock.
Sign-off's sdc check holds a clocked input to half of its clock's period
(``input_delay: hresetn: [0, 9] ns ... max at least 10`` on run H), so
``hresetn`` has 10 ns and ``jtag_trst_n`` 20 ns. TDO, which ``jtag_trst_n``
also clears, is clocked on the falling edge half a period after the
release, and its recovery path is a false path: the TAP is still in
Test-Logic-Reset at that edge, where TDO takes 0, and the RTL asserts that
state (``a_release_in_reset``).

``hresetn`` also enters the crossing reset synchronizers on ``core_clk``.
With a false path there the constrained check failed (``fabric_clk to
core_clk: no bound on the paths to u_resets.u_core_crossing.release1``),
and a bound of 8.5 ns cannot hold a path that starts 10 ns after the
``hclk`` edge. The bound is the budget plus one core period, 18.5 ns,
which the sdc check rejects (``limits/func: set_max_delay: 18.5 (at most
8.5)``). That row stands open in the pending list.

3 Run H
=======

Run H carried sections 1 and 2 up to the false path on ``hresetn``. The
flow's own figures at each stage are given in the following table.

================== =========== ========= ======================================
Stage              Setup (ns)  Hold (ns) Notes
================== =========== ========= ======================================
Clock tree         +0.52       +0.10     5 sink buffers, 9 SRAM clock buffers
Global route       +0.140      +0.100    overflow 0, 322 buffers, 84 hold
Detailed route     --          --        0 violations after antenna rounds
================== =========== ========= ======================================

Detailed routing took 37 minutes of the run's 57. Its sign-off run
(``--only`` the layout, logic and timing checks, on the constraints of the
following commits) gave the results in the following table, against run E.

=============================== ======================= =======================
Check                           Run E                   Run H
=============================== ======================= =======================
Setup, worst mode and corner    -0.008 ns               +0.120 ns
Hold, worst mode and corner     +0.031 ns               +0.077 ns
Slew over the limit             15 pins                 0
Load over the limit             11 pins                 2 (386 and 365 fF
                                                        against 300)
Fanout over the limit           0                       2 (28 and 25 against 8)
Clock slew, worst               159.7 ps                139.6 ps
DRC (main decks)                98 markers (TopVia1)    0
LVS                             clean                   clean
Static IR drop                  0.62%                   0.58%
=============================== ======================= =======================

The two fanout misses are the lane-valid nets of two bank pairs, which a
slew buffer of the global-route repair took over with all 28 loads, and
which no later repair revisited.

4 Repair on the routed database
================================

``flow/rbs_top/eco.tcl`` repairs the last violations on the routed
database's own extraction, scaled as sign-off scales it. Read back from
the database, the router took some access jogs at the banks' pins for
non-orthogonal wires (``[ERROR DRT-1010] Unsupported non-orthogonal wire
begin=(4148.205, 1513.72) end=(4149.6, 1514.52), layer Metal2``), so every
signal wire is laid again on the updated global routes. On run E's routed
database the stage's extraction gave exactly sign-off's figures before the
repair (setup -0.008 ns, the same 15 slew pins), and its repair reached
+0.251 ns setup and +0.055 ns hold on that extraction with 29 buffers and
14 hold buffers. Its detailed routing then needed four antenna rounds, so
the stage now repairs antennas on the global routes first, as the routing
stage does, and stops if any violation is left.

5 Lane views and flat timing
============================

Flat timing missed hold on ``u_frames.sof_port[0]`` by 0.058 ns where the
top's own run met it. Every arc of the path was the same in both; the
input-delay reference had moved by 127.5 ps, because in flat timing
``at_mean_arrival`` also counted the lanes' registers, which are clocked
before the top's. The top's constraints now take that reference among the
top's own registers when the lanes are hierarchical, and are unchanged for
sign-off.

The lane's views were also off on almost every edge pin against flat
timing, by up to 234 ps at fast and 582 ps at slow: they used the flow's
nominal parasitics, one input slew, no derates, and only the latest path
to each output. They are now written from the final SPEF, scaled per
corner, with input checks over data and clock slew, clock-to-output over
clock slew and load, and an early arc where an output has a faster path.
The largest differences that remain are given in the following table, on
run E's layout.

======= ============ ============ ============= =============
Corner  Input hold   Input setup  Output hold   Output setup
======= ============ ============ ============= =============
fast    10.0 ps      9.7 ps       13.3 ps       13.9 ps
slow    23.2 ps      22.0 ps      36.1 ps       36.4 ps
======= ============ ============ ============= =============

The rest comes from the lane's clock pin, whose 88 fF net lies before its
first buffer and is one lumped capacitance in the views, and from long
output nets lumped the same way. A buffer at the lane's clock pin would
remove the first, and needs a lane layout change that was not made.

6 Run K
=======

Run K was built at commit 3f341eb, against the lane's new views, through
the repair stage of commit b09fc66 (the stage's script alone changed
between them). The flow's figures are given in the following table.

================== =========== ========= ======================================
Stage              Setup (ns)  Hold (ns) Notes
================== =========== ========= ======================================
Clock tree         +0.33       +0.10     6 sink buffers, 9 SRAM clock buffers
Global route       +0.146      +0.101    overflow 0, 314 buffers, 136 hold
Detailed route     --          --        0 violations, 0 antennas
Repair stage       +0.118      +0.032    extraction before the repair; the
                                         repair was not kept (section 7)
================== =========== ========= ======================================

The stages took 41 s (synthesis), 6 min 24 s (global placement), 3 min
27 s (clock tree), 8 min 17 s (global route), 29 min 52 s (detailed route),
about 18 minutes (repair stage) and 3 min 17 s (final report), with a lane
sign-off and other runs sharing the machine.

7 The repair stage
==================

The stage ran three times on a routed top, and its result has never been
kept. The figures of each run are given in the following table, from the
stage's own extraction, scaled as sign-off scales it (slew and load are
pins over the limit).

====== ================================ ========================= =========================
Run    Repair on                        Before                    After rerouting
====== ================================ ========================= =========================
E      extracted parasitics             -0.008 ns, 15 slew, 12    not measured: routed to 0
       (first version)                  load                      violations after four
                                                                  antenna rounds, and the
                                                                  session then ended on a
                                                                  Tcl error
J      extracted parasitics             -0.232 ns, 1 slew         -1.919 ns, 12 slew, 3 load
K      global routes, 20% margin        +0.118 ns, 0 slew, 0 load -1.218 ns, 8 slew, 5 load
====== ================================ ========================= =========================

On run J the repair read +0.279 ns once done, because the nets that it
created had no extracted parasitics and were taken as ideal wires; on run K
it repaired on the global routes, and the rerouted database was worse all
the same. Every signal wire is laid again in the stage, and its global
routes come from a session that does not apply the top's own global-route
settings (``flow/rbs_top/fastroute.tcl``), which is the likely cause; that
was not checked. Since run K the stage keeps its result only when no count
is worse, so the final database of run K is its routed database as the
routing stage left it.

8 Sign-off of run K
===================

Run K was judged with a whole ``signoff run signoff/rbs_top.toml -D
top_build=build/rbs_top_k --record`` at commit ca10b5d, and the lane with a
whole ``signoff run signoff/rbs_lane.toml --record`` at the same commit.
The results are given in the following table, against run H.

=============================== ======================= =======================
Check                           Run H                   Run K
=============================== ======================= =======================
Setup, worst mode and corner    +0.120 ns               +0.118 ns (func, slow)
Hold, worst mode and corner     +0.077 ns               +0.055 ns (fast)
Slew and load over the limit    2 load pins             0
Fanout over the limit           2 pins                  1 pin (jtag_tck root)
Clock slew, worst (typical)     139.6 ps                196.6 ps on 5 pins
DRC (main decks)                0                       0 (run alone)
LVS                             clean                   clean (run alone)
Static IR drop, peak workload   --                      0.884% (10.6 mV)
Power, peak workload            --                      244.3 mW
=============================== ======================= =======================

Lock, design, size, equiv, structure, bench (12 runs), crossings, coverage,
constrained, exceptions, placement, antenna, grid, gatesim (24 of 24),
parasitics, slack, macros, corners, routing, power, rtl, ir and goals
passed. Clock slew, sdc, fanout and mutants stand open in the pending list
with their causes. The run's lvs item stopped with an error (``inside/
rbs_lane: nothing shows that this macro is clean``) because the lane's own
run, which it reads, was still in its DRC decks at that moment; lvs was run
again alone on the same database once the lane's run had passed
(12 of 12 items passed). The drc item found 6,144 ``metal1_pin_Offgrid``
markers, every one inside a lane instance, which it checked as part of the
top since the lane's passing run was not yet found (run H's drc took the
lanes as checked blocks and found none). The lane's own DRC, on the lane's
GDS, passes, and why the same shapes are off the grid at the top was not
found. DRC run again alone on the same database, with the lane's run in
place, passed (3 of 3 items, 0 markers on the main decks). The run's verdict is SIGNOFF FAIL (failed: drc, lvs, levels;
open: mutants, clocks, electrical, sdc), and its figures stand in
runs/signoff.csv, where the top's power of 84.5 mW leaves the lanes out.
For the same reason the whole run counted each lane's power
from its Liberty view alone, so power and IR drop in the table come from a
run of those two checks alone on the same database after the lane's run,
which counts each lane at the 39.95 mW of its own run.

The project's own checks on run K gave: flat timing passes in every mode
(setup +0.118 ns, hold +0.027 ns at the fast corner, on a lane's input
register); scan shift passes through all 20 chains (up to 685 flops);
BIST through the TAP passes on all 17 macros and reports a planted stuck
bit as fail bit 8 alone; the four-state reset simulation and the macro
reset check pass; current density at 1.25 times the peak-workload current
passes, the top's worst element at 57.7% of the LEF limit (a Metal1 cell
pin) and the lane's at 26.6%. The sum of the two levels' drops at 1.25
times peak is (0.884% + 0.104%) x 1.25 = 1.24%, within 2%.

9 Failed and unchecked
======================

Runs I and J were stopped or left unjudged: I was started before the RTL
change and stopped, and J was built against the lane's old views and kept
only for its repair stage. The repair stage kept nothing on any run. The
extra DRC decks were not run on the top. The lane was not rebuilt; its
database is the one built at cdd376d. The clock slew and fanout misses of
run K would need another clock tree run, which was not made.

10 Release build
================

The release build (commit 823f7d2) was made by ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone, both levels from synthesis. It
carries two clock tree changes from run K's open rows, and a corrected
scale in the repair stage.

Run K's held configuration clock had leaf buffers at the branch points of
its H-tree, up to 764 um from their registers. The estimate gave that leaf
under 150 ps at the slow corner, and extracted it had 0.227 pF of wire and
196.6 ps at the typical corner. The tree step now gives a buffer to every
register group whose clock driver lies more than 300 um away
(``CLOCK_SINK_REACH``), whatever the estimate says. The root of run K's
``jtag_tck`` tree drove its 16 fourth-level buffers directly, so a clock net
with more than 8 loads is now split into equal groups under one buffer
each. On run K's placed database the step added 13 sink buffers for 25 far
pins and split the one net, and the worst setup and hold after the step
stayed at +0.33 and +0.10 ns. In the release build placement came out
differently, no clock net had more than 8 loads, and 34 far pins got 19
sink buffers.

The repair stage wrote its fast SPEF at 0.70 of the nominal capacitance in
place of 0.88, because ``adjust_rc`` scales the extracted values and not the
last adjusted ones, so its hold figures before this build were read on too
little capacitance.

The flow's figures of the release build are given in the following table.

================== =========== ========= ======================================
Stage              Setup (ns)  Hold (ns) Notes
================== =========== ========= ======================================
Clock tree         +0.07       +0.10     19 sink buffers, 9 SRAM clock buffers
Global route       >= +0.05    +0.100    overflow 0, 76 hold buffers, no
                                         setup miss at a 0.05 ns margin
Detailed route     --          --        0 violations, 0 antennas after two
                                         rounds (38 diodes)
Repair stage       +0.490      +0.030    extraction before the repair, 2 SRAM
                                         pins over their slew limit; the
                                         repair was not kept
================== =========== ========= ======================================

The repair stage found two SRAM input pins over their slew limit at the
slow corner: ``u_map.u_memory.u_macro/A_WEN`` (0.713 ns against 0.595 ns)
and ``g_lane[2].u_banks.g_bank[1].u_memory.u_macro/A_DIN[9]`` (0.699 ns).
The first is driven by a ``sg13g2_buf_4`` 600 um away, with 0.271 pF of
routed wire. The stage's repair and full reroute ended at -0.500 ns setup
with no slew miss, so it was not kept, as on runs J and K.

A targeted repair was then tried on a copy of the routed database: a
``sg13g2_buf_8`` beside each of the two SRAM pins, and only the touched
nets laid again. Detailed routing stopped each time on wires that the
router refuses when it reads them back (``[ERROR DRT-1010] Unsupported
non-orthogonal wire``), on 72 nets of untouched access jogs at the first
attempt. With those nets' wires removed it stopped again on 65 other nets,
and then on more, so the attempt was given up after three rounds and the
stage was left as committed.

11 Sign-off of the release build
================================

The release build was judged by a plain ``signoff run signoff/rbs_top.toml
--record`` and by a ``--release`` run at commit 823f7d2, after the lane's
runs had ended (release record). The results are given in the following
table, against run K.

=============================== ======================= =======================
Check                           Run K                   Release build
=============================== ======================= =======================
Setup, worst mode and corner    +0.118 ns               +0.490 ns (func, slow)
Hold, worst mode and corner     +0.055 ns               +0.030 ns (fast)
Slew and load over the limit    0                       2 SRAM pins (slew)
Fanout over the limit           1 pin (jtag_tck root)   1 pin (``wire13168``,
                                                        27 gates)
Clock slew, worst (typical)     196.6 ps on 5 pins      57.4 ps, none over
DRC (main decks)                0 (run alone)           0
LVS                             clean (run alone)       clean
Static IR drop, peak workload   0.884%                  0.908% (10.9 mV)
Power, peak workload            244.3 mW                244.0 mW
=============================== ======================= =======================

The clock slew miss is gone, and no clock net is over its fanout limit. The
plain run's clocks check still failed, on the stale pending row of run K
alone. DRC, LVS and levels passed in the whole run this time, because the
lane's run had ended. The 2 SRAM slew pins and the fanout of ``wire13168``
are new: ``wire13168`` is a long-wire buffer of the global-route repair,
which took all 27 gate loads of ``g_lane[3].u_banks.lane_valid`` and their
27 antenna diodes. Both stand in the pending list with their causes.

The project's own checks on the release build gave: flat timing passes in
every mode (setup +0.490 ns, hold +0.025 ns at the fast corner); scan
shift passes through all 20 chains (up to 685 flops); BIST through the TAP
passes on all 17 macros and reports a planted stuck bit as fail bit 8
alone; the reset simulation and the macro reset check pass; current
density at 1.25 times the peak-workload current passes, the top's worst
element at 61.9% of the LEF limit (a Metal1 element 0.26 um wide on VSS) and the lane's
at 26.6%.

12 Failed and unchecked in the release build
============================================

The repair stage kept nothing, and its targeted form was given up after
three rounds of refused wires. Two SRAM slew pins and one fanout pin
stand open. The extra DRC decks were not run on the top. The clock tree
step's split of a clock net over 8 loads was exercised on run K's placed
database only, since no clock net of the release build had more than 8
loads. In the make run the top's scan shift and BIST simulations ran past
their time limit beside the sign-off runs, and passed when run again.

13 Run L
========

Run L was built at commit 34e77fd by ``make signoff SIGNOFF_RECORD=--record``
in the release clone, whose build folder held the release build. The lane's
stage inputs had not changed since 823f7d2, so its stages were not run
again; both lane sign-off runs ran at 34e77fd and passed. The top was
rebuilt from synthesis with two changes against the release's open rows.

- Reset (commit 9b2f23f, design review S7): ``hresetn`` reaches the core
  side's crossing reset synchronizer through a register on ``hclk``, and the
  18.5 ns bound from the pin is gone. Sign-off's bench (12 runs) and
  coverage passed on the changed RTL, and its mutant check drew the same 30
  and 20 mutants and caught 25 and 18, as before.
- Slew, load and fanout (commit f449436): the global-route stage repairs
  them first and then hold and antennas, and the later repairs undid the
  first. On the release build's final global route the estimate already
  showed ``u_map.u_memory.u_macro/A_WEN`` at 0.918 ns and
  ``g_lane[2].u_banks.g_bank[1].u_memory.u_macro/A_DIN[9]`` at 0.738 ns
  (limit 0.595 ns), and ``wire13168`` at 54 loads, so the pending row's
  statement that the estimate had passed them was wrong. A hook after the
  stage now runs ``repair_design`` once more with a design fanout limit of
  8, reroutes incrementally, repairs antennas again, and stops the flow if
  the estimate keeps a violation. On the release build's clock tree
  database it found 2 slew, 3 load and 7 fanout violations, added 42
  buffers and left none, at +0.315 ns setup and +0.100 ns hold.

In run L the hook found 0 slew, 0 load and 12 fanout violations and left
none. The stage's own timing repair, however, ended at -0.167 ns setup on
``u_config.gain[2]``, the estimate after the stage read -0.234 ns, and the
repair stage's extraction of the routed top read -0.629 ns (TNS -9.736 ns)
on the flow's constraints at the slow corner:

.. code-block:: text

   u_config.u_held_gate.u_cell/GCLK (sg13g2_slgcp_1)   cap 0.249 pF  slew 1.562  delay 1.310
   u_config.address[8]$_DFF_PN0_/CLK                  arrival 5.199 ns
   u_config.gain[2]$_DFFE_PN0P_/CLK                   arrival 3.372 ns (next edge)
   slack                                               -0.629 (VIOLATED)

The tree builder moves each clock gate to the centre of its sinks' box
before it builds the gate's own tree, unless the gate is fixed. The held
configuration clock has 47 sinks on both sides of lane 2's bank pair, so
the centre fell inside a bank, and legalization put the gate at
(2,705, 1,030) um, 526 um south of the tree root that the builder then
placed north of the bank. Global routing took the gate's output around the
bank (0.230 pF of wire against the 520 um between the pins), and the
weakest gate cell drove it with 1.3 ns of delay that the tree did not
balance. In the release build the same gate had stayed beside its root.
The repair stage started its full reroute on the miss and was stopped, and
run L was not judged by sign-off.

14 Run M
========

Run M holds every clock gate in place through the tree step (commit
20f0b24): the gates are FIRM while the builder runs, so it neither moves
nor clones them, and the step reports each gate's reach to its tree. The
held configuration gate then drove its tree from 149 um, and the clock tree
step ended at +0.13 ns setup and +0.09 ns hold. The global-route hook found
0 slew, 0 load and 8 fanout violations and left none, and the estimate
after the stage was +0.296 ns setup and +0.101 ns hold.

Two faults of the flow's own checks showed in this run and were fixed
before its final build:

- The timing gate that the same commit added ahead of detailed routing
  compared ``sta::worst_slack_cmd``, which returns seconds, with floors in
  ns, and printed 0.000 ns for both slacks; it could not stop a run.
  Commit 7db0b4b converts the figure and moves the gate to
  ``flow/rbs_top/grt_gate.tcl``. Run alone on run M's global-route
  database it passes at +0.296 and +0.101 ns, and stops with FLW-0984 when
  the setup floor is set to 1.0 ns.
- The repair stage's extraction of the routed top met setup (+0.103 ns),
  hold (+0.010 ns), slew and load, but the stage counted ``place10185``
  (8 gates and one diode that detailed routing had added) as a fanout miss
  and began to reroute the whole top. Sign-off counts gates only (release
  1.0 gave ``wire13168`` a fanout of 27 for 27 gates and 27 diodes).
  Commit 2cd128c counts loads other than diodes. Run alone on run M's
  routed database the new count gives no miss at Liberty's limit and 2,315
  with a design limit of 4. The stopped reroute was not judged.

Run M was then built again at commit 2cd128c from the global-route stage
on, in the same clone, since the two fixes changed only that stage's and
the repair stage's scripts. Global route gave the same figures (+0.296 ns
setup, +0.101 ns hold on the estimate, overflow 0), detailed routing ended
with 0 violations after one antenna round (21 diodes), and the repair
stage found nothing to repair: +0.103 ns setup and +0.010 ns hold on its
own extraction, with no slew, load or fanout miss. Run M's database at
2cd128c thus holds synthesis, floorplan and placement made at 34e77fd and
the clock tree made at 20f0b24, whose inputs are the same in content at
2cd128c, and every later stage made at 2cd128c. The stage times were 2 min
3 s (synthesis), 6 min 26 s (clock tree), 13 min 29 s (global route) and
21 min 29 s (detailed route).

15 Sign-off of run M
====================

``make signoff SIGNOFF_RECORD=--record`` then ran both levels' sign-off
at commit 2cd128c: the lane's plain and ``--release`` runs beside the top's
last stages, and the top's two runs once the lane's had ended. The lane
gave SIGNOFF PASS in both runs with the figures of the release build
(setup +0.235 ns, hold +0.020 ns, IR 0.104%, 39.95 mW). The top gave:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       33 of 33 items passed
   PASS  sdc          34 of 34 items passed
   PASS  crossings    11 of 11 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN rbs_top (not signed off): 29 passed; open: mutants
   (--release)  SIGNOFF FAIL rbs_top (not signed off): 30 passed; failed: mutants

The figures are given in the following table, against the release build.

=============================== ======================= =======================
Check                           Release build           Run M (2cd128c)
=============================== ======================= =======================
Setup, worst mode and corner    +0.490 ns (func, slow)  +0.103 ns (func, slow)
Hold, worst mode and corner     +0.030 ns (fast)        +0.010 ns (fast)
Slew over the limit             2 SRAM pins             0 (worst 0.517 ns at a
                                                        bank A_ADDR, limit
                                                        0.595 ns)
Load over the limit             0                       0 (worst 62.92 fF at
                                                        the slot map's A_DOUT,
                                                        limit 64 fF)
Fanout over the limit           1 pin (27 gates)        0 (worst 8)
Clock slew, worst (typical)     57.4 ps                 120.2 ps, none over
                                                        150 ps
``sdc`` bound on ``hresetn``    18.5 ns, failed         gone, check passes
Static IR drop, worst rail      0.908% (10.9 mV)        0.810% (9.72 mV, VSS);
                                                        VDD 0.734%
DRC (main decks), LVS           0, clean                0, clean
Power, peak workload            244.0 mW                243.4 mW
Standard-cell area              425,740 um2             424,258 um2
Synthesized cells               21,587                  21,110
=============================== ======================= =======================

The two levels' drops summed at 1.25 times give (0.810% + 0.104%) x 1.25 =
1.14%, within 2%. Setup is 0.39 ns below the release build's, and the
worst clock pin, 120.2 ps on ``u_config.cfg_wdata[9]``, is under the limit
but above the release build's 57.4 ps. The causes of both were not traced.
With the clock gates held in place, the four bank read gates of lanes 0
and 3 drive their trees from 341 to 363 um (clock tree log, FLW-0959),
against 3 to 171 um for the other gates. Hold at the fast corner is
+0.010 ns, met but thin.

The project's own checks on run M gave:

- model tests, the reset simulation of both levels and the macro reset
  check: pass;
- scan shift: pass, all 20 top chains (up to 685 flops, 12,011 scan
  flops) and the lane's 4;
- BIST through the TAP on the final netlist: all 17 macros pass, and the
  planted stuck bit shows as fail bit 8 alone;
- current density at 1.25 times the peak workload current: pass, top
  worst 48.6% of the LEF limit (VSS, Metal5 and the TopMetal1 feed at
  (2,215, 1,804) um), lane worst 26.6%;
- flat timing: **failed** in the make run, on the jtag inputs alone
  (setup -4.561 ns, ``jtag_trst_n`` to ``u_tap.state[15]`` RESET_B, in
  func and mbist at the slow corner; -1.906 ns at the fast corner). The
  flat branch of the SDC's port reference took ``u_tap.tdo``, which is
  clocked on the falling edge of ``jtag_tck`` through an inverter, as
  test_clk's reference register, which moves every jtag budget by half a
  period. Sign-off and the flow never take that branch. Commit daad239
  limits the reference to registers clocked without an inversion, and
  flat timing of run M's database with that SDC passes in all six
  sessions: setup +0.103 ns (func, slow), +0.273 ns (mbist, slow),
  +0.532 ns (shift, slow); hold +0.079 ns at the slow corner and
  +0.010 ns at the fast one.

16 Failed and unchecked in run M
================================

Run M's top is not signed off: the mutant check catches 25 of 30 against
a bar of 26, as in every run since the release, for the reasons in the
function record and the pending list. The flat timing check failed in the
make run and passes only with the SDC of daad239, whose change lies in a
branch that the flow and sign-off do not take; that commit changes the
SDC's content, so the next build from it runs the top again from
synthesis, and no whole build of it was made. The global-route timing
gate (7db0b4b) was exercised in run M's final build at the default
floors, and the fanout count of the repair stage (2cd128c) found nothing
to repair there. The extra DRC decks were not run on the top. Hold at the
fast corner is +0.010 ns on both sign-off and flat timing, on top paths
into SRAM data pins. Across a lane edge the worst flat hold path is
+0.054 ns at the fast corner (``g_lane[0].u_lane`` ``out_i[6]`` into the
bank's ``a_write_data[22]``); the same path was not compared one by one
with the top's own run, so the views' difference on it is not measured
here, and the lane's hold margin at its edge pins was not changed.

17 Run N
========

Run N is commit 62a3a96, built by ``make signoff SIGNOFF_RECORD=--record``
in a fresh clone whose build folder began empty, so that every stage of
both levels, from the lane's synthesis to the top's GDS, was made at that
one commit. Against run M's commit it carries the flat branch of the
port reference (daad239), which changed the SDC's content and so ran the
top again from synthesis, the records, and the ``edge-views`` check
(section 19). Every run used 8 threads.

============================ ============== ==============
Stage                        Lane           Top
============================ ============== ==============
Synthesis (Yosys)            1 min 6 s      2 min 2 s
Global placement             4 min 21 s     8 min 34 s
Clock tree                   56 s           4 min 18 s
Global route                 3 min 8 s      7 min 53 s
Detailed route               20 min 57 s    21 min 16 s
Final report                 1 min 40 s     4 min 33 s
============================ ============== ==============

The top's flow gave run M's figures at every stage: +0.13 ns setup and
+0.09 ns hold after the clock tree, 0 slew, 0 load and 8 fanout
violations before the global-route stage's last repair and none after it,
716 antenna diodes on the nets across the lane edges, an estimate of
+0.296 ns setup and +0.101 ns hold with no overflow, 0 detailed-route
violations after one antenna round (21 diodes), and a repair stage that
found +0.103 ns setup and +0.010 ns hold on its own extraction and
nothing to repair.

18 Sign-off of run N
====================

The lane's runs went beside the top's build, the top's after them, and
the project's checks last, all in the same make run.

.. code-block:: text

   SIGNOFF PASS rbs_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   (--release)  SIGNOFF PASS rbs_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   OPEN  mutants      1 of 2 items passed, 1070 s
   SIGNOFF OPEN rbs_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
   (--release)  SIGNOFF FAIL rbs_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

Every other check passed, drc (main decks) and lvs included. The figures
are run M's to the digits that sign-off prints: lane setup +0.235 ns and
hold +0.020 ns, IR drop 0.104%, 39.95 mW, 23,474 placed cells; top setup
+0.103 ns (func, slow), hold +0.010 ns (fast, func and shift), worst
clock pin 120.2 ps at typical, IR drop 0.810% (VSS), 243.44 mW at peak
workload, standard-cell area 424,258 um2, 21,110 synthesized cells and
95,020 cells over all levels. ``--record`` wrote the same rows to
``runs/signoff.csv`` as run M.

The project's own checks on run N's build, in the same make run:

- model tests, the reset simulation of both levels and the macro reset
  check: pass;
- scan shift: pass, 20 top chains (up to 685 flops, 749 shift cycles) and
  the lane's 4 (up to 612 flops);
- BIST through the TAP on the final netlist: all 17 macros pass, and the
  planted stuck bit shows as fail bit 8 alone;
- flat timing: **pass** in all six sessions, setup +0.103 ns (func,
  slow), +0.273 ns (mbist, slow), +0.532 ns (shift, slow), hold
  +0.079 ns at the slow corner and +0.010 ns at the fast one;
- current density at 1.25 times the peak workload current: pass, top
  worst 48.6% of the LEF limit (VSS, the TopMetal1 feed at (2,215,
  1,804) um), lane worst 26.6%;
- lane edges against the views: **fail**, section 19.

``make lane-check top-check`` was then run on the same build's placed
databases: both floorplan checks pass, the lane at 53.12% utilization
(53 +- 1) and the top with channels of 30.00 um between the lanes (at most
30) and every pin on its side. The scan balance checks pass too: the
lane's four chains of 611 and 612 flops, and the top's own chains 16 to 18
on ``core_clk`` of 684 and 685 flops (chain 19, on ``hclk``, holds 174).

19 Lane edges: views against flat timing
========================================

The ``edge-views`` check times the worst setup and hold slack through
every lane port, in each mode and corner, once as the top's own run does,
on the lane's Liberty views, and once flat, on the lanes' netlist and
parasitics, and fails on a difference over 10 ps or on a port that one
side times and the other does not. It was seen to fail on missing tables
before it was first run on a build. On run N it fails in every session
(``make edge-views`` report, differences as views minus flat, in ns):

.. code-block:: text

   session      ports setup kinder setup harsher hold kinder hold harsher  over worst flat hold
   func_slow      616      +0.0360       -0.0408     +0.0370      -0.0371  1232          0.1852
   func_fast      616      +0.0174       -0.0172     +0.0155      -0.0174   853          0.0538
   shift_slow     616      +1.3990       -0.0407     +0.0369      -0.0371  1228          0.1852
   shift_fast     616      +0.6320       -0.0172     +0.0155      -0.0174   854          0.0538
   mbist_slow     612      +0.0360       -0.0408     +0.0370      -0.0371  1216          0.1852
   mbist_fast     612      +0.0174       -0.0172     +0.0155      -0.0174   841          0.0538

Three causes were found.

- **The lane's clock pin.** Inputs come out kinder in setup and harsher
  in hold in the views, and outputs the reverse, by about 10 ps at fast
  and 20 ps at slow: the lanes' clock arrives later through the views. The
  view's ``core_clk`` capacitance is the whole of the lane's port net
  lumped, 0.1143 pF at fast and 0.1305 pF at slow (77 fF of wire and the
  inputs of two ``sg13g2_buf_16``). The wire from the port to the lane's
  first clock buffer is resistive (about 0.39 kOhm, 42.6 ps of wire delay,
  84 ps of slew at that buffer), and flat timing reduces it: the top's
  driver, a ``sg13g2_buf_16``, sees an effective capacitance of 44.0 fF at
  fast and 73.4 fF at slow, and the lumped load makes it 8.8 ps slower at
  fast (0.7191 against 0.7103 ns). These figures were read on run M's
  database, whose timing run N repeats. A probe there, on copies of the
  views whose ``core_clk`` capacitance was set to those effective values,
  brought func fast to +11.9 / -10.4 ps (60 port checks over 10 ps) and
  func slow to +17.7 / -16.8 ps (225 over), and the worst hold across a
  lane edge to 0.0505 ns in the views against 0.0538 ns flat. It does not
  reach 10 ps, because the effective capacitance depends on the top's
  driver and wire, which differ between the four lanes while one view
  serves all four; the largest differences left were on lane 1's
  outputs. The views were not changed. A buffer at the lane's clock pin,
  so that the pin is one buffer input and the resistive wire lies inside
  the view's latency, removes this part; it changes the lane's layout and
  adds the buffer's delay to the lane's insertion delay, which the top's
  clock tree balances from the views, and it was not made.
- **Test-mode reset.** In shift, ``core_rst_n`` recovery is 0.63 ns
  (fast) and 1.40 ns (slow) kinder in the views: they are measured in
  mode func, and in shift the reset reaches the lane's registers through
  the test-mode reset path, which the func view has no arc for. Flat
  timing checks that path and meets it.
- **Case analysis inside the lane.** In mbist, ``frame_go`` of each lane
  is timed in the views only. With the BIST mode held at 1 the lane's
  ``in_ready`` register loads a constant (``rbs_lane_input.sv``), so flat
  timing has no path from ``frame_go``, while the func view's arc checks
  it; the views are the more pessimistic here.

The worst hold across a lane edge is +0.0538 ns flat at the fast corner
(``g_lane[0].u_lane`` ``out_i[6]`` into the bank's ``a_write_data[22]``),
0.0639 ns through the views, and +0.1852 ns at slow. The largest hold
difference that remains, 17.4 ps at fast and 37.1 ps at slow, lies within
that margin, so flat timing meets hold with the views' difference covered;
the top's own sign-off is still up to 17.4 ps optimistic on some edge
checks at fast, which is why flat timing stays a check of its own.

20 Failed and unchecked in run N
================================

Run N's top is not signed off: the mutant check catches 25 of 30 against a
bar of 26, as in every run since the release, for the reasons in the
function record and the pending list. The project's ``edge-views`` check
fails (section 19): the top's own timing and flat timing do not agree
within 10 ps across the lane edges, and the views were not changed. Hold at
the fast corner is +0.010 ns in sign-off and in flat timing, on top paths
into SRAM data pins, met but thin.

The kit's extra rules were run once on run N's GDS, in a sign-off run of
their own (a copy of the top's configuration with ``extra_rules = true``,
``--only drc``, 2 jobs at low priority, beside the make run's last checks
and then alone). The wells, front-end and back-end decks ended with 0
markers, as in the plain run. The extra deck, which the kit runs flat on
one thread over the whole die, had not ended after 158 minutes (from 12:14
to 14:52 UTC, 5.8 GB resident) and was stopped to land this record, so
the top still has no verdict on the extra rules, and its decks stay as a
release of over 10,000 cells runs them. The GDS of run N
differs from run M's in its bytes, so no result on run M's GDS is carried
to it.

The setup and clock-slew figures that run M left untraced were read on run
N's sign-off files:

- The worst setup path, +0.103 ns in func at the slow corner, runs from
  ``u_config.address[1]``, on the configuration's held clock, to
  ``u_crossing.response_read_data[2]``: the register read-back through
  the address decode and read multiplexer into the crossing's response
  register. It is met, so the repair left its weak drivers on long nets:
  ``_31184_`` (``sg13g2_nand3_1``) drives 109 fF with a 1.48 ns slew and
  1.34 ns of delay, ``_31187_`` (``sg13g2_or3_2``) 338 fF in 0.97 ns, and
  ``_31245_`` (``sg13g2_o21ai_1``) 60 fF in 1.09 ns. The launch clock
  arrives at 3.58 ns through the held clock's gate and four tree levels.
  The release build's worst path was a different one, which was not
  compared.
- The worst clock pin, 120.2 ps at typical on
  ``u_config.cfg_wdata[9]``, hangs on the held clock's leaf net
  ``clknet_3_5_0_u_config.held_clk``, whose driver at (2,748, 1,546) um also
  feeds a sink buffer at (2,472, 1,622) um and the tree's dummy load
  ``clkload80`` (``sg13g2_buf_1``) at (2,746, 1,021) um, 525 um south in
  the corridor above lane 2. Its other three registers see 67 ps. The
  held gate stays where global placement put it (run M's change), at
  (2,847, 1,554) um, and its tree reaches registers and sink buffers down
  to y = 998 um. Keeping the dummy loads beside their driver would remove
  the long leaf; it was not tried.
