.. ==========================================================================
.. power_integrity.rst           IR drop and electromigration datasheet
.. ==========================================================================

======================================
Rebanding switch power integrity
======================================

1 Supply and grid
=================

The rebanding switch runs from one supply pair, VDD and VSS, at 1.20 V
typical. Each rail enters the top (``rbs_top``) at five taps from the chip's
core ring: three on the north edge on TopMetal1 and one each on the west and
east edges on TopMetal2, 150 um below the north corners. The top carries
power on TopMetal1 (vertical, 20 um straps at 100 um per net) and TopMetal2
(horizontal, 10 um straps at 50 um per net), with Metal1 rails for its own
rows and Metal5 straps across the SRAMs' Metal4 supply pins. The straps end
on a core ring, TopMetal1 on the west and east edges (12 um per net, 2 um
apart) and TopMetal2 on the north and south edges (9 um per net, 5 um
apart, as TM2.bR asks of wide lines side by side). The four lanes
(``rbs_lane``) have their own grid on Metal1, Metal5 and TopMetal1. It
consists of Metal1 rails, Metal5 straps across the lane SRAMs' Metal4 supply
pins, and 4 um TopMetal1 pin straps, 11 for VDD and 10 for VSS, on which
the top's TopMetal1 straps land. Each rail rises to every TopMetal1 strap of
its net through a via stack four cuts wide, which gives 1,039 stacks on VDD
and 924 on VSS. The lane has no supply wire on Metal2 to Metal4 and no
Metal5 strap outside its SRAMs.

The lane's grid is sized at 1.25 times its run V power of 34.23 mW, which
is 35.7 mA per rail, 26.2 mA of it in the standard cells. Metal5 runs
horizontally like the rails, so TopMetal1 is the lowest grid layer that
crosses them, and a rail is fed every 100 um. A Metal5 strap in the core
could only tie TopMetal1 straps together, and each of those is fed over its
whole length by the top's strap above it, so Metal5 outside the SRAMs is
left to signals. The parts of the grid are compared with their average load
in the following table, against 70% of the technology LEF's limits.

=================== ============ =================== ==========================
Part                Size         At 70% of the limit Average load at 1.25 times
=================== ============ =================== ==========================
Metal1 rail         0.44 um      0.31 mA each way    14 uA each way
Via1 to Via4        4 cuts each  1.12 mA             28 uA per stack (VSS)
TopVia1             4 cuts       3.92 mA             28 uA per stack (VSS)
TopMetal1 strap     4 um         42 mA               3.6 mA per strap (VSS)
=================== ============ =================== ==========================

A rail brings at most 0.62 mA to a stack from both sides at its own limit,
so four cuts are enough, and the stack's pads leave about 2.5 um of each
strap's width free on Metal2 to Metal4. A rail reaches its limit only where
the cells draw 22 times the lane's average current. With the LEF's
resistances (0.135 ohm per square on Metal1, 20 ohm per Via1 to Via4 cut
and 4 ohm per TopVia1 cut) a stack has 21 ohm, and at the workload's power
it carries 23 uA on average, a drop of 0.48 mV. A rail span of 100 um adds
0.09 mV, so the farthest cell of an average span sees 0.57 mV (0.05%),
and a region drawing five times the average reaches about 2.9 mV (0.24%),
within the lane's 6.0 mV. Run W-grid, the lane built with this grid, measured a worst drop of
1.25 mV (0.104%) on VDD and 1.24 mV (0.103%) on VSS, and a worst current
density of 25.0% of the LEF limit, in a 0.26 um Metal1 piece of VSS (lane
routing record, section 6).

Every piece of metal is modelled in exactly one level's IR run. The top's
run ends at the lane pin straps, where each lane draws the power of its own
sign-off run, and the lane's run is fed over all of its pin straps. Their
drops add, so the specification's limit of 2% at 1.25 times peak-workload
power (1.6% at the workload's own power) is shared as 0.5% for the lane and
1.1% for the top (Rebanding switch specification, section 7.2).

The generated tables below are from release 2.2's build, run X (commit
3af5d59): 34.31 mW a lane and 213.12 mW for the block, a static drop of
0.105% in the lane and 0.696% on VSS in the top (1.001% summed at 1.25
times), and a worst current density of 50.2% of the LEF limit (the top's
VSS tap in the middle of the north edge). The text between them still gives release 1.1's figures. Every such figure is from run N, commit 62a3a96, which ``make signoff``
built from an empty build folder and judged in a fresh clone. The closing
build is now run Q (top closure record, sections 31 to 36), whose
datasheet was not regenerated here: its power is 40.05 mW a lane and
244.13 mW for the top, its static drop 0.104% in the lane and 0.904% on
VSS and 0.798% on VDD in the top (1.260% and 1.128% with the lane's at
1.25 times), and its current density check passes, with the top's worst
element a VSS Metal1 piece at 50.2% of the LEF limit (section 36 of that
record). Run P's figures were 244.02 mW, 0.817% and 0.793%, and 51.3%.
Run O's check had failed at 79.4% on two VSS Metal1 elements
beside a cluster of clock buffers (sections 25 and 26), where run N's
worst was 48.6%. "Lane run N, commit 62a3a96" is the lane's whole sign-off run in
that build and "run N, commit 62a3a96" is the top's. In the top's run each lane counts with
the power of the lane's own run (``each rbs_lane counts with the 39.95 mW
of its own run``). The power and ir checks pass at both levels. The power,
IR and current figures are at the corner and mode of the ir check, typical
(1.20 V, 25 C) in mode ``func``. The tables are regenerated as given in
section 7.

2 Workload
==========

2.1 Power window
----------------

The power check simulates the final netlist on the bench's ``workload`` run
and counts every pin's toggles only between the times that the bench
prints as ``power_start_ns`` and ``power_end_ns``, which both sign-off
configurations name in ``[power] from_ns`` and ``to_ns``. The window is the
span of full-rate traffic, in which every beam carries a sample in every
cycle. The window of each level is given in the following table, from the
bench's figures and the power check's note.

======= ======================= ========= ============== =============================================
Level   Window (ns)             Length    ``core_clk``   Traffic in the window
                                          cycles
======= ======================= ========= ============== =============================================
Lane    10,999 to 24,198        13.2 us   1,551          1,552 back-to-back samples (three frames
                                                         and 16 samples)
Top     239,791 to 252,683      12.9 us   1,515          first output frame start to the last input
                                                         sample on the four beams (2.96 frames)
======= ======================= ========= ============== =============================================

Configuration over AHB-Lite and the loading of the lane memories lie before
the window. At the top the banks are only written before the first output
frame and only read after the last input sample, so the window starts and
ends where every bank is accessed in every cycle.

2.2 Peak workload terms
-----------------------

The specification's peak workload has four terms. Each is compared with the
window of both levels' runs in the following table.

================================ ================================== ================================== =======
Term                             Lane run N, commit 62a3a96         Run N, commit 62a3a96              Verdict
================================ ================================== ================================== =======
All beams full                   ``in_valid`` high in 100% of the   ``in{b}_valid`` high in 100% of    met
                                 window                             the window on every beam
Every slot carrying a carrier    8 carriers over 16 slots, and a    8 carriers of 2 slots in every     met
                                 coefficient read for every sample  lane (workload register script)
Full-scale random samples        Full-scale random stimulus, 0.50   Hashed 10-bit I and Q, 0.50        met
                                 toggles per bit and sample         toggles per bit and sample
Every SRAM accessed each cycle   Coefficient SRAM 99.93%, sine      Every bank in every cycle by one   met
                                 SRAM 99.87% of the window          port, the slot map's port B in
                                                                    100%
================================ ================================== ================================== =======

The lane SRAMs miss only the first one and two cycles of the window, which
the first sample takes to reach their read stages. Each bank pair takes one
write (port A) and one read (port B) a cycle, and the split between the two
banks of a pair follows the frames in the window, since bank 0 is written
in one of them and bank 1 in two. The slot map's port A, on ``hclk``, is used only
by the workload's AHB-Lite map reads, one every four ``hclk`` cycles (25.0%
of the window), which is the AHB slave's rate for a map read. The lanes'
SRAMs are not seen at the top, which counts each lane with the power of its
own run. The enable share of every SRAM port is given with its power in
section 3.2.

3 Power
=======

3.1 Power by level and group
----------------------------

The power of each level is given by group in the following table. Macros
are the SRAMs and, at the top, nothing else, since each lane counts with the
power of its own run. Clock is every cell that drives a clock net, and
registers and other logic follow the power check's own grouping.

.. include:: power/power_groups.rst

The table gives release 2.2 (run X). The plan estimated the peak workload
at about 185 mW (four lanes of 31 mW and a top of 60 mW, which sum to
184 mW). Release 1.1's run N gave 243.4 mW in the window. Plan and build are compared part by part in the following
table (mW).

=========================== ======== ======== ==========================================
Part                        Plan     Build    Parts of the measured figure
=========================== ======== ======== ==========================================
Lane SRAMs, 4 lanes         44.0     36.2     coefficient SRAM 5.92 and sine SRAM
                                              3.14 a lane
Rest of the lanes           80.0     123.6    clock 40.7, registers 49.8, other
                                              logic 33.0
Banks                       40.0     39.3     4.80 to 5.03 a bank
Slot map and rest of top    20.0     44.3     slot map 3.5, clock 16.7, registers
                                              13.2, other logic 10.9
Block                       184.0    243.4
=========================== ======== ======== ==========================================

The SRAMs come close to the plan, at 79.1 mW against 84 mW, and the lane
SRAMs draw 1.9 mW a lane less than planned. The excess lies in the logic,
which draws 164.4 mW against 100 mW planned. The clock networks alone take
57.4 mW of it. Each lane's tree draws 10.2 mW, 9.9 mW of it in 648
``sg13g2_buf_16`` buffers, and the top's 16.7 mW, 16.3 mW of it in 789
``sg13g2_buf_16``. The trees switch in every cycle whatever the traffic,
and the plan did not count them apart from the registers. The registers and
other logic of a lane draw 20.7 mW, about the 20 mW planned for all of its
logic, and those of the top 24.1 mW.

3.2 Power of each SRAM
----------------------

The power of each SRAM in the window is given in the following table, with
the share of the window in which each port's enable (``A_MEN``, ``B_MEN``)
is high and the energy per enabled cycle.

.. include:: power/power_macros.rst

The lane SRAMs draw 50.4 pJ and 26.7 pJ per read, against the kit's 49.6 pJ
and 26.0 pJ (Liberty, typical). With the kit's 42.3 pJ per write and
36.0 pJ per read, bank 0 of each pair would draw 38.1 pJ per cycle and
bank 1 40.2 pJ. Each bank draws about 2.7 pJ a cycle above that, on its
clock and other input pins. The BIST enables (``A_BIST_MEN``,
``B_BIST_MEN``) stay low at both levels.

3.3 Clock tree budget
---------------------

Release 1.2's trees are built of ``sg13g2_buf_16`` throughout, because the
tree builder takes the largest buffer when it is given none. Clock-pin slew
is about 50 ps at the typical corner against the limit of 150 ps, so every
stage drives a fraction of its rated load. The Liberty figures of the
buffers at the typical corner that set the budget are given in the
following table. Energy is internal energy per clock cycle (a rising and
a falling output edge) at 0.1 ns input slew, and the load is the one at
which the output edge takes about 105 ps.

============== ========== ============= =================== ===========
Cell           Input (fF) Energy (pJ)   Power at 117.5 MHz  Load (fF)
============== ========== ============= =================== ===========
sg13g2_buf_16  17.0       0.154         18.1 uW             374
sg13g2_buf_8   8.6        0.078         9.1 uW              187
sg13g2_buf_4   3.7        0.038         4.5 uW              94
sg13g2_buf_2   2.6        0.020         2.4 uW              47
============== ========== ============= =================== ===========

A leaf drives at most 8 register clock pins within 60 um, about 25 fF of
pins and 25 fF of wire, which a ``sg13g2_buf_4`` drives in about 60 ps. A
trunk buffer drives up to 200 um of wire and two to four buffer inputs,
which a ``sg13g2_buf_8`` drives in about 60 ps and a ``sg13g2_buf_4`` in
about 100 ps. The budget was computed from run T's power of each clock
instance, before the trees were rebuilt: internal power scaled by the
energy ratio of the new cell, and each net's switching power reduced by the
input capacitance that its loads lose. Leaves and dummy loads go to
``sg13g2_buf_4``, and root, balance, trunk and the lane's clock-pin buffer
to ``sg13g2_buf_8``. The SRAM clock buffers stay at ``sg13g2_buf_8``.

========================= ============= ============= ============= =============
Part (mW, run T)          Lane before   Lane budget   Top before    Top budget
========================= ============= ============= ============= =============
Leaves                    5.47          1.88          6.04          2.41
Trunk                     3.27          2.20          8.77          5.68
Root and balance          0.70          0.38          1.27          0.72
Dummy loads               0.68          0.17          0.44          0.11
Other                     0.10          0.09          0.40          0.23
Tree                      10.22         4.73          16.92         9.14
========================= ============= ============= ============= =============

Sizing alone thus cuts 5.49 mW a lane and 7.78 mW at the top, 29.7 mW in
all, which would bring release 1.2's 245.0 mW to 215.3 mW. The rest of the
cut comes from the count. The builder places a trunk buffer every 100 um,
which gave the lane's register tree a depth of 8 to 9 buffers. At 200 um
between trunk buffers the depth falls to 5 to 6 and the trunk loses about a
third of its buffers. The goals are therefore 215 mW for the block and
35.0 mW for each lane, where the budget leaves 34.56 mW.

The trees of release 2.0 are given by part in the following table, and
by cell in the one after it. The block draws 212.66 mW, of which the trees
take 26.83 mW against 57.52 mW in the baseline build of the folded design
(clock tree run record, section 1). The lane's tree draws 4.42 mW and the
top's 9.13 mW, against 4.73 and 9.14 mW budgeted for sizing alone. The
lane's trunk lost 30 of its buffers at 200 um spacing, and the top's 84.

.. include:: power/clock_tree.rst

.. include:: power/clock_cells.rst

4 Static IR drop
================

4.1 Drop per level
------------------

The ir check gives the drop at the workload's power. Static drop is linear
in the load currents, so the drop at 1.25 times the power is 1.25 times that
figure, with the taps and lane pins held at 1.20 V and 0 V. The drop of
each level and rail is given in the following table.

.. include:: power/ir_levels.rst

At 1.25 times the power the lane reaches 0.130% against its 0.625%, and the
top 1.013% on VSS against its 1.375%.

4.2 Drop of both levels
-----------------------

The two levels' drops add. Their sum per rail at 1.25 times the workload's
power is given in the following table, with the drop that is left for the
chip's own grid between its ring and the taps.

.. include:: power/ir_sum.rst

Both rails meet the specification's 2%, with VSS the closer at 1.143%,
which leaves 10.3 mV for the chip's grid.

4.3 Voltage maps
----------------

The worst drop of the top's own cells is shown below per rail. The lanes
are blank because their cells belong to the lane's run, and the SRAMs show
one point each.

.. include:: power/maps.rst

The drop rises from the north taps towards the corridor between the lanes
and the banks, where the lanes' current and the banks' current meet. The
worst points of both rails lie in that corridor above lane 2, on VDD at
(2833, 1024) um (8.81 mV) and on VSS at (2754, 1028) um (9.72 mV). In the
release build the port band along the south edge, which is fed down the
lane straps, reached 7.2 mV on both rails; that figure was not read again
on run N.

5 Supply currents
=================

5.1 Taps
--------

The current of each tap is the current leaving its landing in the ir run's
current file, as the current-density check finds it, at 1.25 times the
workload current. The taps are given in the following table, against 70% of
the LEF limit of the landing's own width and the plan's landing of at least
6 um for up to 50 mA (Rebanding switch specification, section 7.3). Each
rail's five taps together carry the block's whole current, 253.6 mA at
1.25 times, against the 195 mA per rail of the plan.

.. include:: power/taps.rst

The middle north taps carry 28% of each rail, as planned. The three north
taps of each rail carry 54 to 73 mA, above the plan's 50 mA, which came
from the 185 mW estimate. Each landing is 20 um wide on TopMetal1 or 10 um
on TopMetal2, far above the planned 6 um, so the most loaded tap uses 36.2%
of the current that its landing carries at 70% of the LEF limit. The worst
element within 100 um of the VSS middle tap is a Metal5 strap of the slot
map's grid at 48.6% of its limit.

5.2 Lane pin straps
-------------------

The current of each lane pin strap is given in the following table at 1.25
times the workload current. The first column is the current that the lane
draws through each strap in its own run, fed over all of them, which sums
to the lane's 41.6 mA per rail. The other columns give, for each lane in
the top's run, the largest current of any TopMetal1 element on the strap.
The solver's currents carry no sign, and current also passes along the
straps to the TopMetal2 straps over the lanes and on to the channels and
the port band, so the top's share of each strap is not summed.

.. include:: power/lane_straps.rst

The largest strap current, 6.7 mA on the last VSS strap of lane 3 next to
the east taps, is 16% of the 42 mA that a 4 um TopMetal1 strap carries at
70% of its limit. The plan sized TopVia1 at 33 cuts per lane and rail for
32 mA, and each lane now draws 41.6 mA per rail. The lane's worst Metal5 to
TopMetal1 array, of 4 cuts, carries 6.8% of its limit (section 6).

5.3 SRAM supply pins
--------------------

The current into each SRAM supply pin is given in the following table at
1.25 times the workload current, with the cuts of the Via4 arrays landing on
the pin and the worst share of the LEF limit on and into it. The plan asks
for at least 20 Via4 cuts per net at each bank, which every bank exceeds
on every pin.

.. include:: power/macro_pins.rst

No bank pin exceeds 5.8% of its limit. The slot map's VSS pin reaches
24.2% on its Metal4 shape at x = 2,211 um, below the VSS middle tap.

6 Current density
=================

The current-density check holds every element of the supply grid of both
levels to 70% of the technology LEF's DC limits at 1.25 times the workload
current. Its worst element on each layer and via type is given in the
following table.

.. include:: power/density.rst

Both levels meet the specification's current-density limit, with no
element at or above 70%. The top's worst element is a Metal1 piece of VSS,
0.26 um wide, at (2066.0, 1293.3) to (2066.1, 1292.8) um, which carries
0.122 mA at 1.25 times the workload current, 46.9% of its LEF limit. It
lies among logic cells 48 um east of lane 1's bank pair, level with the gap
between its two banks, beside the VSS pins of ``_36272_``
(``sg13g2_a21oi_1``) and its neighbours in that row. The worst element of
every other layer and via of the top is at or below 48.6% (Metal5, at the
VSS middle tap), and that of every TopMetal layer and via at or below
24.2%.
The lane's worst element, a Metal1 piece of VSS, is at 26.6%.

7 Regeneration
==============

The tables and maps in ``doc/power`` are generated by
``tests/power_report/power_report.py`` from a sign-off folder of each level.
``tests/power_report/geometry.tcl`` first writes the outline, pins, SRAMs
and lane straps of each database, and the project's current-density check
is run again on each level. ``make power-report``, the last step of ``make
signoff``, writes them to ``build/power_report/tables`` under the default
run names, and leaves ``doc/power`` as it is. The named step
``power-publish`` writes them again from the same files into ``doc/power``
under the build's name. The committed tables and maps come from run S,
the release 1.1 build at commit 238b59c, with the following command in
its clone after ``make signoff``.

.. code-block:: text

   make power-publish POWER_RUN='run S, commit 238b59c'

Without these variables the command reads the final build in
``build/signoff/rbs_top`` and ``build/signoff/rbs_lane``, and
``POWER_TOP_ODB`` and ``POWER_LANE_ODB`` name other databases. The script
writes nothing and fails when an input file or a report section is
missing, when a line cannot be parsed, when the power of either level
differs from its ir run's total by more than 1%, or when a worst drop
differs from the ir log's percentage. On copies of the release build's
files it was seen to fail on a current file cut in mid-line, on an activity
table cut short, and on a density report without its feed section and
without its verdict. On the sign-off folder of top run K (built at commit
3f341eb), whose power check counted every lane at 0 mW because the lane run
that it named had not finished, it stops with ``power-report: top power
244.323 mW differs from its ir run's 84.500 mW``.

The script also writes ``workload.rst`` and ``macro_access.rst``, which are
not included here. Both count over the bench's power window, and their
window, cycle counts and enable shares agree with sections 2.1 and 3.2.

8 Closing build and release build
=================================

Run N, commit 62a3a96, was the closing build when the tables and maps
above were made (closure record, sections 17 to 20), with every stage of
both levels made at that commit, and they are its own; the closing build is
now run Q, whose figures the preamble gives. Run M (commit 2cd128c, sections 13 to 16) gave
the same figures, from a report made with the run names ``run M, commit
2cd128c`` and ``lane run M, commit 2cd128c``. The release build of commit
823f7d2 (release 1.0) differs from them at the top alone; the lane's
figures are the same in all three.

- Power at peak workload: 244.00 mW in the release build, of which the
  top's own cells drew 84.19 mW (SRAMs 42.84, clock 17.01, registers
  13.28, other logic 11.07), against 243.44 mW and 83.63 mW in run N.
- Top drop: 0.787% (9.44 mV) on VDD and 0.908% (10.90 mV) on VSS in the
  release build, against 0.734% and 0.810% in run N. With the lane's, at
  1.25 times the workload's power: 1.114% on VDD and 1.265% on VSS, which
  left 10.6 mV and 8.8 mV for the chip's grid.
- Taps: 254.2 mA per rail at 1.25 times, up to 72.4 mA at one tap (VSS N2,
  34.5% of 70% of its LEF limit).
- Current density at 1.25 times: the top's worst element was 61.9% of the
  LEF limit, a Metal1 piece of VSS in the corridor between lane 2 and its
  bank pair, and Metal5 beside the VSS middle tap 48.5%.
