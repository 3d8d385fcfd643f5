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

Every figure below is from the sign-off runs named with it. "Top run E" is
the routed top of commit 18e88b3 and "lane sign-off, rebuilt" the lane's
whole sign-off run that the top was built against. The power, IR and
current figures are at the corner and mode of the ir check, typical
(1.20 V, 25 C) in mode ``func``, on each run's own workload. The tables are
regenerated on another build as given in section 7.

2 Workload
==========

2.1 Activity window
-------------------

The power check simulates the final netlist on the bench's ``workload`` run
and counts every pin's toggles over the whole run, since the sign-off
configuration sets no window. The window of each level is given in the
following table.

.. include:: power/workload.rst

The top's run loads the lane memories, carrier tables, gains and a map page
over AHB-Lite for 235 us, then sends four frames on every beam (2,048 output
cycles from 235.2 us), and reads the map 1,100 times over AHB-Lite until
323.2 us while the beams drain. The lane's run loads its memories for about
11 us and then sends three frames and 16 samples back to back. The lane
bench also changes its data inputs between samples, so its toggles per
sample are above the 0.5 of random data.

2.2 Peak workload terms
-----------------------

The specification's peak workload has four terms. Each is compared with the
two runs in the following table.

================================ =============================== =============================== ==========
Term                             Lane sign-off, rebuilt          Top run E                       Verdict
================================ =============================== =============================== ==========
All beams full                   Samples in 54.3% of the         Samples in 5.41% of the         not met
                                 window, full while sent         window, full while sent
Every slot carrying a carrier    8 carriers over 16 slots, and   8 carriers of 2 slots in every  met
                                 a coefficient read for every    lane (workload register
                                 sample (section 2.3)            script)
Full-scale random samples        Full-scale random stimulus      Hashed 10-bit I and Q, 0.50     met
                                                                 toggles per bit and sample
Every SRAM accessed each cycle   Coefficient SRAM 55.1%, sine    Each bank port 2.70% and the    not met
                                 SRAM 63.2% of the window        map's port B 5.39% of the
                                                                 window
================================ =============================== =============================== ==========

While the beams run, every term is met. ``samples_per_cycle`` is 1.0 on
both benches, no ``in{b}_ready`` drops, and section 2.3 shows one bank
access per sample on each bank (port A writes one frame and port B reads
the other) and one map read per sample. The terms that are not met fail on the window
alone. At the top the beams carry samples in 2,055 of 37,981 cycles, so
the power of the top's own cells is that of a mostly idle block. The lane
run idles in 46% of its window. Two changes would give the peak workload's
power, and both lie outside the block's own scripts:

* The power window is set to the traffic with ``[power] from_ns`` and
  ``to_ns`` in each level's sign-off configuration, from figures that the
  bench prints. The top bench's ``traffic_end_ns`` lies 70 us after its
  last sample because of the map reads, and the lane bench prints no
  window figure, so both benches need figures that bracket the frames.
* Alternatively, the workload runs its frames for as long as the
  configuration and the map reads take.

2.3 Macro access
----------------

The access rate of every SRAM port is its memory enable (``A_MEN``,
``B_MEN``) high as a share of the window, taken from the activity run's own
per-pin table (the power check's input). It is given in the following
table, together with the same figure per cycle that carries a beam sample
and the number of enable bursts. The eight lane SRAMs inside the top's lanes
are not in the top's table, since the lanes are hardened blocks there.

.. include:: power/macro_access.rst

The BIST enables (``A_BIST_MEN``, ``B_BIST_MEN``) stay low in both runs.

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
and a top of 60 mW, which sum to 184 mW). Top run E gives 143.1 mW. The two
are compared part by part in the following table (mW).

=========================== ======== ========== ========================================
Part                        Plan     Runs       Cause of the difference
=========================== ======== ========== ========================================
Lane SRAMs, 4 lanes         44.0     21.0       window 54% busy, and 9.0 mW a lane at
                                                the peak (section 3.3)
Rest of the lanes           80.0     92.8       clock tree and registers, 18.5 mW a lane
Banks                       40.0     3.7        window 5.4% busy
Rest of the top             20.0     25.6       clock tree 15.4 mW
Block                       184.0    143.1
=========================== ======== ========== ========================================

The SRAMs draw 59 mW less than planned (36 mW in the banks and 23 mW in
the lanes), because the activity window is mostly configuration. The logic
draws 18 mW more than planned, mostly in the clock networks, which run in
every cycle whatever the traffic. They take 36.7 mW of the four lanes and
15.4 mW of the top's own 29.3 mW, of which 15.2 mW is in 764
``sg13g2_buf_16`` tree buffers.

3.2 Power of each SRAM
----------------------

The power of each SRAM in its run is given in the following table, with its
energy per enabled cycle. The banks' 72 pJ is above the kit's 42.3 pJ per
write and 36.0 pJ per read (Liberty, typical), because a bank also draws
power on its clock and other input pins in cycles without an access, about
0.2 mW a bank in this run.

.. include:: power/power_macros.rst

3.3 Estimate at the peak workload
---------------------------------

At the peak workload every bank takes one access a cycle, writes and reads
alternating by frame, the map's port B reads every cycle, and each lane
reads both of its SRAMs every cycle. Adding the missing accesses to each
SRAM's power in the runs, at the kit's read and write energies at typical,
gives the following estimate at 117.5 MHz.

=========================== ============== ============ ============ ===========
SRAMs                       Energy (pJ)    Runs (mW)    Peak (mW)    Difference
=========================== ============== ============ ============ ===========
8 banks                     42.3 / 36.0    3.7          38.5         +34.8
Slot map, port B            26.0           0.4          3.3          +2.9
4 coefficient SRAMs         49.6           13.2         23.7         +10.5
4 sine SRAMs                26.0           7.8          12.3         +4.5
=========================== ============== ============ ============ ===========

With the SRAMs at the peak and the logic as in the runs, the block draws
about 196 mW, which is an estimate and a lower bound, because the
crossbar, gain and lane datapath also switch more at the peak. This is
1.37 times the runs' power. Scaling the drops of section 4 by that factor
gives about 0.85% at the top and 0.09% in the lane at the workload's power,
and 1.17% for both levels at 1.25 times, within the 2% limit. The taps
would then carry about 204 mA per rail at 1.25 times, up to 58 mA at the
middle north tap, against the planned 50 mA and the landing's 210 mA at 70%
of the LEF limit.

4 Static IR drop
================

4.1 Drop per level
------------------

The ir check gives the drop at the workload's power. Static drop is linear
in the load currents, so the drop at 1.25 times the power is 1.25 times that
figure, with the taps and lane pins held at 1.20 V and 0 V. The drop of
each level and rail is given in the following table.

.. include:: power/ir_levels.rst

4.2 Drop of both levels
-----------------------

The two levels' drops add. Their sum per rail at 1.25 times the workload's
power is given in the following table, with the drop that is left for the
chip's own grid between its ring and the taps.

.. include:: power/ir_sum.rst

4.3 Voltage maps
----------------

The worst drop of the top's own cells is shown below per rail. The lanes
are blank because their cells belong to the lane's run, and the SRAMs show
one point each.

.. include:: power/maps.rst

The drop rises from the north taps towards the bank pairs and the corridor
above the lanes. The worst VDD point (7.40 mV) is a clock tree buffer in the
street between the bank pairs of lanes 1 and 2, and the worst VSS point
(6.36 mV) lies in the corridor above lane 1. The port band along the south
edge, which is fed down the lane straps, reaches 4.2 mV on either rail.

5 Supply currents
=================

5.1 Taps
--------

The current of each tap is the current leaving its landing in the ir run's
current file, as the current-density check finds it, at 1.25 times the
workload current. The taps are given in the following table, against 70% of
the LEF limit of the landing's own width and the plan's landing of at least
6 um for up to 50 mA (Rebanding switch specification, section 7.3). Each
rail's five taps together carry the block's whole current, 149.0 mA at
1.25 times.

.. include:: power/taps.rst

The middle north taps carry about 28% of each rail, as planned. The worst
element within 100 um of the VSS middle tap is a Metal5 strap of the slot
map's grid at 27.8% of its limit.

5.2 Lane pin straps
-------------------

The current of each lane pin strap is given in the following table at 1.25
times the workload current. The first column is the current that the lane
draws through each strap in its own run, fed over all of them, which sums
to the lane's 29.6 mA per rail. The other columns give, for each lane in the
top's run, the largest current of any TopMetal1 element on the strap. The
solver's currents carry no sign, and current also passes along the straps
to the TopMetal2 straps over the lanes and on to the channels and the port
band, so the top's share of each strap is not summed.

.. include:: power/lane_straps.rst

The largest strap current, 4.6 mA on the last VSS strap of lane 3 next to
the east taps, is 11% of the 42 mA that a 4 um TopMetal1 strap carries at
70% of its limit. The plan sized TopVia1 at 33 cuts per lane and rail for
32 mA. The lane's worst Metal5 to TopMetal1 array, of 4 cuts, carries
4.9% of its limit (section 6).

5.3 SRAM supply pins
--------------------

The current into each SRAM supply pin is given in the following table at
1.25 times the workload current, with the cuts of the Via4 arrays landing on
the pin and the worst share of the LEF limit on and into it. The plan asks
for at least 20 Via4 cuts per net at each bank, which every bank exceeds
on every pin.

.. include:: power/macro_pins.rst

6 Current density
=================

The current-density check holds every element of the supply grid of both
levels to 70% of the technology LEF's DC limits at 1.25 times the workload
current. Its worst element on each layer and via type is given in the
following table.

.. include:: power/density.rst

The worst element of the top, a 0.26 um Metal1 segment at 54.4%, lies at
(2,380, 1,274) um between the bank pairs of lanes 1 and 2, in a rail row
that also feeds two ``sg13g2_buf_16`` clock tree buffers at x = 2,422 um.
Part of its current is the clock's, which does not grow with the traffic,
and part is the logic's. Were all of it to grow with the block's current to
the estimate of section 3.3, it would reach about 75%, over the limit, so
the check must be repeated on a window that holds only traffic. Every
TopMetal layer and via stays at or below 14.1%.

7 Regeneration
==============

The tables and maps in ``doc/power`` are generated by
``tests/power_report/power_report.py`` from a sign-off folder of each level.
``tests/power_report/geometry.tcl`` first writes the outline, pins, SRAMs
and lane straps of each database, and the project's current-density check
is run again on each level. The figures above were made with the following
command.

.. code-block:: text

   make -j 3 power-report SIGNOFF_TOP=build/signoff/rbs_top_e SIGNOFF_LANE=build/signoff/rbs_lane \
     POWER_TOP_RUN='top run E' POWER_LANE_RUN='lane sign-off, rebuilt'

Without these variables the command reads the final build in
``build/signoff/rbs_top`` and ``build/signoff/rbs_lane``, and
``POWER_TOP_ODB`` and ``POWER_LANE_ODB`` name other databases. The script
writes nothing and fails when an input file or a report section is
missing, when a line cannot be parsed, when the power of either level
differs from its ir run's total by more than 1%, or when a worst drop
differs from the ir log's percentage. It was seen to fail on a current file
cut in mid-line, on an activity table cut short, and on a density report
without its feed section and without its verdict.

The peak-workload estimate of section 3.3 was made by hand from the kit's
Liberty and is not regenerated. No ir or power check has been run on a
window that holds only traffic, and no run yet gives the peak workload's
power.
