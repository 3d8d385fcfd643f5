.. ==========================================================================
.. rbs_top_route.rst             Top floorplan, routing and sign-off runs
.. ==========================================================================

=================================
Top routing and sign-off runs
=================================

The top (``rbs_top``) was built from the RTL of commit 9098633 against the
lane's views as the lane flow writes them from its routed database, through
global and detailed routing to GDS, and judged with whole sign-off runs.
The flow used 4 or 8 threads up to global routing and 8 or 12 in detailed
routing, with the corners slow and fast. Figures marked "flow" are the
flow's own estimates in its own mode, which leaves ``scan_en`` free.

.. image:: rbs_top_place.png

1 Results
=========

The runs are compared in the following table. "Judge" is the ten-round
global route of the placed database (``make top-grt-placed``), and the
sign-off columns are from whole ``signoff run`` results.

=== ============================== ======== ======== ========= ========= ===============
Run Change                         Judge    Flow     Sign-off  Sign-off  Sign-off
                                   overflow overflow setup     hold      slew / load
=== ============================== ======== ======== ========= ========= ===============
A   bank pins on open rows         1,612    5,150    --        --        --
B   A and the ``scan_en`` bound    --       3,878    --        --        --
C   B, taller corridor and strip,  0        0        -0.382 ns -0.030 ns 101 / 36 pins
    top global route adjustments
E   C, repair to 70% of slew and   0        0        -0.008 ns +0.031 ns 15 / 11 pins
    load limits
G   E, repair on extracted         0        0        -2.49 ns  +0.05 ns  slews to 5.50 ns
    parasitics after routing                         (flow)    (flow)    (flow)
=== ============================== ======== ======== ========= ========= ===============

Runs A and B stopped at the flow's global routing (GRT-0116), and C, E and
G ran to GDS with 0 detailed route violations and 0 antenna violations. Run
E is the top that this session leaves, and run G was not kept (section 7).
The stage times of run E are given in the following table.

========================== ==========
Stage                      Elapsed
========================== ==========
Synthesis                  38 s
Floorplan, grid            11 s
Placement                  4 min 57 s
Clock tree and repair      2 min 24 s
Global route and repair    9 min 42 s
Detailed route, antennas   23 min 16 s
Fill, final report, GDS    4 min 35 s
========================== ==========

2 Bank pairs
============

In the placement of the previous session, global routing overflowed by
about 25,500 at both ends of every bank channel. Both banks of a pair
faced a 60 um channel between them, and since a bank blocks Metal1 to
Metal4, every wire from the channel had to leave at one of its two ends.
The banks now stand back to back. The lower bank faces south onto the
corridor and the upper one, mirrored, faces north onto the north strip, so
every pin edge opens onto rows that are open at both sides. The same
netlist then overflowed by 1,612 in the judging run on the placed database
(run A).

3 Crossbar street and corridor
==============================

Run A went on through the clock tree to the flow's own global routing,
which ended after 30 rounds with an overflow of 5,150. The congestion
markers put it in the crossbar street between lanes 1 and 2, under the slot
map's pin edge and in the corridor in front of lane 2. Of 4,810 markers,
4,371 lay in cells with no capacity at all: over the banks and the slot map
only Metal5 crosses, and layer assignment had placed the excess of full
Metal5 cells on blocked Metal3. The nets involved were mostly bank read
data (``bank_data``), configuration and AHB buses.

Run B added only the bound on ``scan_en`` (section 4) and still overflowed
by 3,565 after 10 rounds and 3,878 after 15, and was stopped. Run C made
the corridor and the north strip 20 um taller each, which the outline ratio
allows (2.48 to 1 against 2.5 +- 0.05), and gave the top its own global
routing adjustments (Metal2 0.55, Metal3 0.35, Metal4 0.15, Metal5 0.10,
against 0.65, 0.50, 0.15 and 0.15 in the lane). The judging run then had no
overflow and 3.05 mm of wire against 3.54 mm, and the flow's own global
routing cleared its last 3 overflows in its rounds.

Placement with routability driving (``GPL_ROUTABILITY_DRIVEN = 1``) was
tried on the floorplan of run A and gave an overflow of 1,811 with 4.03 mm
of wire, so it was not taken up. A slot map at the east end of the north
strip was prepared as a further step and dropped, since run C needed it
not.

4 Clock tree and scan enable
============================

In run A the flow's repair after the tree ended at -1.89 ns, on the setup of
``scan_en`` to the scan flops' ``SCE`` pins at the core period, which no
signed-off mode times because each holds ``scan_en`` by case analysis. In
mode ``func`` the same database had -0.072 ns, on the frame controller's
``bank_state`` behind a ``nand4_1`` with a slew of 1.77 ns that repair had
not reached. In the flow's own mode the constraints now bound every path
from ``scan_en`` to 34 ns, within one shift period, and run B's repair
ended at +0.108 ns in the flow's mode.

The tree is built without non-default rules, since with them global routing
had dropped them one net at a time and restarted its rounds after each. In
runs C and E the SRAM clocks were hung 0.14 to 0.49 ns ahead of their read
registers, from tree nets 76 to 921 um away. After the tree the flow's
estimate was +0.39 ns setup and +0.09 ns hold.

5 Pin access
============

The previous session's routing stopped on DRT-0073 (no access point) at the
lanes' ``cfg_ack``. The lane abstract's obstruction covered each whole
occupied layer, the Metal2 pins included, and reached 0.22 um beyond the
outline. The abstract writer is now followed by a step that cuts the
obstruction back around every edge pin, 0.3 um either side of it, from the
edge to the pin's inner end. Pin access then completed on all of the top's
pins in every run of this session.

6 First whole sign-off run
==========================

Run C's whole sign-off run failed the following checks (drc was stopped
after an hour, before its end):

.. code-block:: text

   FAIL  structure    fail unread_input: 8 unread inputs not listed: ahb_hburst[0], ...
   FAIL  crossings    fail unlisted/func: u_resets.u_core.release2 (core_clk) to
                      u_core_running_sync.stage1 (fabric_clk)
   FAIL  gatesim      fail synth/test=workload: fails from seed3: Assertion failed in
                      rbs_top_tb.dut.u_g_lane[1].u_lane.a_latency
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 101 pins over; worst _36705_/A2 4.4 ns
                      fail capacitance/func/slow_1p08V_125C: 36 pins over; worst 438.3 fF
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.38198 ns, u_bist.mode to
                      g_lane[0].u_banks.g_bank[0].u_march.running
                      fail hold/func/slow_1p08V_125C: -0.030181 ns, g_lane[3].u_lane/out_i[14]
                      to g_lane[3].u_banks.a_write_data[30]
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 193.44 ps (at most 150),
                      u_config.cfg_wdata[30]/CLK; 2 of 2348 pins over

The unread inputs are the AHB-Lite burst, protection and NONSEQ/SEQ inputs,
which the slave does not need (interface 3.1); they are listed with that
reason. The crossing entry named the core reset state by a net that the
netlist does not keep, and now names the synchronizer's last stage.

Gate-level simulation failed from one random start state in every run. A
netlist flop whose clear is held low from time zero keeps its random start
value until the first clock edge, so the reset edge never reached a lane
whose reset synchronizer started at 0, and the lane's assertions ran from a
random state on the first edge. The bench now asserts its resets 1 ns after
power-up and holds ``test_mode`` for 2 ns, and gatesim passes 24 of 24.

The slew and load misses sat on long nets that the flow's estimate had
passed. A ``nor2_1`` drove 346 fF with a slew of 4.39 ns, and the
configuration registers drove up to 676 fF into the lane buses. Sign-off
scales capacitance by 1.12 at the slow corner. The setup miss ran through
such nets. Run E repairs to 70% of every slew and load limit
(``SLEW_MARGIN`` and ``CAP_MARGIN`` of 30), which took the misses to 15
slew and 11 load pins, setup to -0.008 ns on one endpoint and hold to met.

The clock slew miss is a leaf of the configuration holding clock that
spans 530 um, from the registers in the north strip to two registers placed
in the corridor beside the lane buses that they drive, and carries four
antenna diodes. It was 159.7 ps in run E.

7 Failed and unchecked
======================

Runs A and B were stopped at global routing, and run C's drc check was
stopped before its end.

Two repairs on the routed database's own parasitics failed. The first, in
a session of its own on run C's routed database, extracted the layout with
capacitance scaled to sign-off's 1.12 at the slow corner, and then read
-0.38 ns setup and -0.03 ns hold, as sign-off had. It repaired 170 nets
and stopped in detailed routing on DRT-1010 (non-orthogonal wires at the
access jogs of macro and port pins, read back from the database). With
those nets rerouted as well it left over 250,000 violations after the
first round and was stopped. The second (run G) ran the same repair inside
the routing stage after the antenna rounds, on run E's global route. It
inserted 28 buffers and 14 hold buffers and rerouted 151 nets to 0
violations, but its extraction afterwards read slews up to 5.50 ns on the
repaired nets and -2.49 ns setup in the flow's mode, so it was taken out
of the flow and run G was not judged by sign-off.

Run E's whole sign-off run is given in section 8.

8 Whole sign-off run of run E
=============================

Run E was judged with ``signoff run signoff/rbs_top.toml -D
top_build=build/rbs_top_e``, every check, mode and corner, on its final
database and GDS, with the committed constraints and the lane's views
and sign-off run. The checks that failed are listed in the following
lines of the result:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 15 pins over; worst lane_diode_693/A
                      2.866 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 11 pins over; worst place9572/X
                      663.8 fF (at most 600)
                      fail slew/func/typ_1p20V_25C: 2 pins over; worst g_lane[3].u_banks.
                      g_bank[1].u_memory.u_macro/A_ADDR[1] 0.5459 ns (at most 0.476)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.007559 ns, u_config.gain[2] to
                      g_beam[0].u_beam.low_i[19]; 1 of 5747 endpoints miss
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 159.68 ps (at most 150),
                      u_config.cfg_wdata[30]/CLK; 2 of 2348 pins over
   OPEN  mutants      fail all: 23 of 30 caught
   FAIL  drc          (back-end deck) 98 markers: 'TV1.a' 40, 'TV1.b' 58

Lock, design, size, structure, equiv, rtl, bench, gatesim, coverage,
crossings, placement, antenna, grid, parasitics, corners, power, routing,
constrained, exceptions, sdc, macros, ir and lvs passed. The drc check did
not end: two of its nine rule decks (extra rules 0 and 4) were still
running after 130 minutes and the run was stopped there, so its last lines
(levels, goals) are not known either. The back-end deck had found 98
markers on TopVia1, all at the east end of a bank (x = 923, 2,022, 3,122
and 4,223 um) at y = 1,194 and 1,504 um, where a Metal5 strap of the SRAM
grid, which runs 2 um past the bank, ends partly under the VSS TopMetal1
strap at 905 to 925 um and its via array there takes merged, misshapen
cuts. The other six decks found no marker. The standard-cell area, wire
length and power below are from a run of the figure-giving checks on the
same layout with ``--record``. The figures of
the run are given in the following table.

============================== ======================================
Figure                         Value
============================== ======================================
Die                            4,480 x 1,805 um
Core                           4,419.36 x 1,742.58 um
Static IR drop                 0.62% (VDD), 0.53% (VSS), limit 1.1%
Current density                worst 54.4% of the LEF limit at 1.25
                               times the workload current (Metal1)
Setup, worst mode and corner   -0.008 ns (func and mbist, slow)
Hold, worst mode and corner    +0.031 ns
Standard-cell area             415,160 um2
Wire length                    2,803,700 um
Power (workload, slow corner   143.09 mW
lanes at their own runs)
============================== ======================================

Flat timing of the same layout, with the lane's netlist and parasitics in
place of its views, gave -0.008 ns setup and -0.058 ns hold at the fast
corner (``u_frames.sof_port[0]``), which the top's own run meets. Every
path across a lane boundary met timing, with at least +2.611 ns setup and
+0.023 ns hold.
