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
rows and Metal5 straps across the SRAMs' Metal4 supply pins. The four lanes
(``rbs_lane``) have their own grid of Metal1 rails, Metal4 and Metal5 straps
and 4 um TopMetal1 pin straps, 11 for VDD and 10 for VSS, on which the
top's TopMetal1 straps land.

Every piece of metal is modelled in exactly one level's IR run. The top's
run ends at the lane pin straps, where each lane draws the power of its own
sign-off run, and the lane's run is fed over all of its pin straps. Their
drops add, so the specification's limit of 2% at 1.25 times peak-workload
power (1.6% at the workload's own power) is shared as 0.5% for the lane and
1.1% for the top (Rebanding switch specification, section 7.2).

Every figure below is from the runs named with it. "Lane sign-off at
commit ca10b5d" is the lane's whole sign-off run at that commit. "Top run
H, peak window" is the power and ir checks on the routed top of run H
(commit 2d52ec7) over the peak-workload window, with each lane counted at
the 39.95 mW of the lane's own run through ``power.macro_mw`` (Function
checks, section 4). The power, IR and current figures are at the corner and
mode of the ir check, typical (1.20 V, 25 C) in mode ``func``. The tables
are regenerated as given in section 7.

The closing top, top run K, was built at commit 3f341eb and judged by its
whole sign-off run at commit ca10b5d. The lane run that its build folder
named had not finished, so its power check counted every lane at 0 mW
(``note: the power of rbs_lane is only what Liberty and power.macro_mw
state, if anything``). Its power of 84.5 mW and its drops of 0.40% on VDD
and 0.51% on VSS are therefore those of the top's own cells alone, with no
lane current in the top's grid, and they are not used below. The power
and ir checks of top run K were then repeated alone on the same database,
with each lane at the 39.95 mW of its own run: 244.3 mW, a worst static
drop of 0.884%, and a worst current-density element at 57.7% of the LEF
limit (a Metal1 cell pin), which passes. The tables below are still those
of run H and are to be regenerated from that run. The top's own cells draw
84.51 mW in top run K and 83.62 mW in run H over the same window, and both
layouts come from the same power grid script.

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
ends where every bank is accessed in every cycle. Top run K's bench printed
the same window as run H's.

2.2 Peak workload terms
-----------------------

The specification's peak workload has four terms. Each is compared with the
window of both runs in the following table.

================================ ================================ ================================ =======
Term                             Lane sign-off at commit ca10b5d  Top run H, peak window           Verdict
================================ ================================ ================================ =======
All beams full                   ``in_valid`` high in 100% of     ``in{b}_valid`` high in 100% of  met
                                 the window                       the window on every beam
Every slot carrying a carrier    8 carriers over 16 slots, and a  8 carriers of 2 slots in every   met
                                 coefficient read for every       lane (workload register script)
                                 sample
Full-scale random samples        Full-scale random stimulus,      Hashed 10-bit I and Q, 0.50      met
                                 0.50 toggles per bit and sample  toggles per bit and sample
Every SRAM accessed each cycle   Coefficient SRAM 99.93%, sine    Every bank in every cycle by     met
                                 SRAM 99.87% of the window        one port, the slot map's port B
                                                                  in 100%
================================ ================================ ================================ =======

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

The plan estimated the peak workload at about 185 mW (four lanes of 31 mW
and a top of 60 mW, which sum to 184 mW). The two runs give 243.4 mW in the
window. They are compared part by part in the following table (mW).

=========================== ======== ======== ==========================================
Part                        Plan     Runs     Parts of the measured figure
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
57.4 mW of it. Each lane's
tree draws 10.2 mW, 9.9 mW of it in 648 ``sg13g2_buf_16`` buffers, and the
top's 16.7 mW, 16.5 mW of it in 753 ``sg13g2_buf_16``. The trees switch in
every cycle whatever the traffic, and the plan did not count them apart
from the registers. The registers and other logic of a lane draw 20.7 mW,
about the 20 mW planned for all of its logic, and those of the top 24.1 mW.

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
``B_BIST_MEN``) stay low in both runs.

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
top 1.086% on VSS against its 1.375%.

4.2 Drop of both levels
-----------------------

The two levels' drops add. Their sum per rail at 1.25 times the workload's
power is given in the following table, with the drop that is left for the
chip's own grid between its ring and the taps.

.. include:: power/ir_sum.rst

Both rails meet the specification's 2%, with VSS the closer at 1.216%,
which leaves 9.4 mV for the chip's grid.

4.3 Voltage maps
----------------

The worst drop of the top's own cells is shown below per rail. The lanes
are blank because their cells belong to the lane's run, and the SRAMs show
one point each.

.. include:: power/maps.rst

The drop rises from the north taps towards the corridor between the lanes
and the banks, where the lanes' current and the banks' current meet. The
worst points on both rails lie in that corridor above lane 1, at
(1598, 1032) um on VDD (9.04 mV) and (1575, 1028) um on VSS (10.42 mV).
The port band along the south edge, which is fed down the lane straps,
reaches 7.4 mV on VDD and 7.2 mV on VSS.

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
taps of each rail carry 54 to 72 mA, above the plan's 50 mA, which came
from the 185 mW estimate. Each landing is 20 um wide on TopMetal1 or 10 um
on TopMetal2, far above the planned 6 um, so the most loaded tap uses 36.4%
of the current that its landing carries at 70% of the LEF limit. The worst
element within 100 um of the VSS middle tap is a Metal5 strap of the slot
map's grid at 48.4% of its limit.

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
24.1% on its Metal4 shape at x = 2,211 um, below the VSS middle tap.

6 Current density
=================

The current-density check holds every element of the supply grid of both
levels to 70% of the technology LEF's DC limits at 1.25 times the workload
current. Its worst element on each layer and via type is given in the
following table.

.. include:: power/density.rst

The top misses the specification's current-density limit on one element.
A Metal1 piece of VSS, 0.25 um wide, at (1610.4, 1027.7) to
(1610.5, 1028.4) um carries 0.177 mA at 1.25 times the workload current,
70.8% of its LEF limit. It lies at the VSS pin of the buffer
``fanout12758`` in the corridor between lane 1 and its bank pair, 35 um
from the worst VSS drop of section 4.3. Every other element of the top is
at or below 48.4% (Metal5, at the VSS middle tap), and every TopMetal layer
and via at or below 24.1%. The lane passes, with its worst element, a Metal1
piece, at 26.6%.

The element lies in run H's layout. Top run K's placement has not been
checked with the lanes' current. Its own sign-off currents, with the lanes
at 0 mW, already bring a Metal1 piece of VSS at (3007.8, 1028.2) um, in the
corridor above lane 2, to 57.4%. Whether run K meets the limit in that
corridor once the lanes' current is added is not known.

7 Regeneration
==============

The tables and maps in ``doc/power`` are generated by
``tests/power_report/power_report.py`` from a sign-off folder of each level.
``tests/power_report/geometry.tcl`` first writes the outline, pins, SRAMs
and lane straps of each database, and the project's current-density check
is run again on each level. The figures above were made with the following
command.

.. code-block:: text

   make -j 3 power-report SIGNOFF_TOP=build/signoff/top_h_pwin \
     SIGNOFF_LANE=build/wt_n_build/signoff/rbs_lane \
     POWER_TOP_RUN='top run H, peak window' POWER_LANE_RUN='lane sign-off at commit ca10b5d'

Without these variables the command reads the final build in
``build/signoff/rbs_top`` and ``build/signoff/rbs_lane``, and
``POWER_TOP_ODB`` and ``POWER_LANE_ODB`` name other databases. The script
writes nothing and fails when an input file or a report section is
missing, when a line cannot be parsed, when the power of either level
differs from its ir run's total by more than 1%, or when a worst drop
differs from the ir log's percentage. It was seen to fail on a current file
cut in mid-line, on an activity table cut short, and on a density report
without its feed section and without its verdict. On top run K's sign-off
folder it stops with ``power-report: top power 244.323 mW differs from its
ir run's 84.500 mW``, because that run counted the lanes at 0 mW
(section 1).

The script also writes ``workload.rst`` and ``macro_access.rst``, which are
not used here. They take the window's length from the clock cycles of the
whole bench run, so their window, sample and burst counts are wrong for a
windowed run. The window of section 2.1 is typed from the bench's figures,
and the enable shares of section 3.2 come from the windowed activity.
