.. ==========================================================================
.. rbs_lane_signoff.rst          Lane sign-off runs
.. ==========================================================================

===========================
Lane sign-off
===========================

The routed lane was judged with ``signoff run signoff/rbs_lane.toml --out
build/signoff/rbs_lane``, every check, mode and corner, on the final database
and GDS of ``make lane-final``. Timing is from sign-off's own extraction,
with maximum RC at the slow corner and minimum RC at the fast one, 5% derate
and the committed constraints.

1 First whole run
=================

The first whole run judged the layout of commit 9d347cf with the core mesh
as first built. It ended as follows:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1465 s
         fail rule/M5.b: 10 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.'
         at (375.00, 438.09) in rbs_lane, (75.00, 438.09) in rbs_lane, ...
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rbs_lane: run once with --record, and commit it
   SIGNOFF FAIL rbs_lane (not signed off): 28 passed; failed: drc, record

Every marker lay under a VSS pin strap, at y = 438 um. There the stack from
a VSS rail to TopMetal1 left a Metal5 pad 0.17 um from the end of a Metal5
strap of the mesh. The direct stacks were removed, so that the rails reach
TopMetal1 through the mesh alone, and the lane was built again from the
floorplan.

The lane was then built twice more, as run 6 and run 7 of the routing
record. A timing check of run 6 (``--only slack,electrical,clocks``) found
one SRAM output over its load limit:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over;
   worst u_sine.u_sram.u_macro/A_DOUT[28] 66.34 fF (at most 64)

That output reaches the BIST engine's read register 265 um away. Repair at
global route now works to 70% of the limit instead of 80%, which buffered 8
such nets in run 7.

2 Final run
===========

The whole run on run 7 passed every check but the record:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 58 s
   PASS  drc          3 of 3 items passed, 1269 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rbs_lane: run once with --record, and commit it
   SIGNOFF FAIL rbs_lane (not signed off): 29 passed; failed: record;
   not applicable: frozen, rebuilt, levels, faults

The lane is therefore not signed off. The record check has no row to compare
with, because ``runs/signoff.csv`` has not been recorded yet, and it will
keep failing until a run with ``--record`` is committed.

The timing figures of the final run are given in the following table, in
ns, for the main mode ``func``. ``mbist`` has the same hold slack and a
setup slack of 0.417 ns at the slow corner, and ``shift`` has over 18 ns of
setup slack.

============== ============ ============ ============
Figure         Slow         Typical      Fast
============== ============ ============ ============
Setup WNS      +0.209       +1.623       +2.285
Setup TNS      0            0            0
Hold WNS       +0.100       +0.077       +0.045
Hold TNS       0            0            0
============== ============ ============ ============

The other figures of the final run are given in the following table.

==================================== ====================================
Figure                               Value
==================================== ====================================
Clock latency, mean at slow          1.680 ns (typical 1.069, fast 0.730)
Clock skew                           0.247 ns
Skew at port registers               0.125 ns
Clock slew, typical                  55.3 ps
Power at the workload                28.33 mW (clock 9.05, macros 5.25)
Static drop, worst rail              1.03 mV (0.086%, limit 0.5%)
Router markers, DRC markers          0, 0
Antenna violations                   0
LVS                                  11 of 11 items passed
Utilization                          57.1%
Bench latency and spread             8 cycles, 0 cycles
Samples per cycle                    1.0
==================================== ====================================

3 Changes
=========

The changes between sign-off runs are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Cause
     - Before
     - After
   * - Pins placed on the Metal2 pads of the edge supply vias
     - 4 shorts in routing, 1 in LVS
     - 0 and 0
   * - Long SRAM output nets, capacitance margin 20%, then 30%
     - 87.96 fF, then 66.34 fF (limit 64)
     - electrical passes
   * - Hold margin 0.06 ns
     - hold -0.0004 ns at the fast corner
     - +0.045 ns with 0.1 ns
   * - Rail stacks beside the Metal5 mesh
     - 10 markers of M5.b
     - 0

4 Not checked
=============

Density was not checked by the DRC run, and the SRAMs are black boxes to
DRC and LVS. The equivalence and RTL checks compared the netlist with
``scan_en`` at 0 only. The project's scan shift simulation (``make
scan-sim-lane``) was run on the final netlist and passed, with all four
chains (611 and 612 flops) intact after 676 shift cycles. The BIST
simulation on the final netlist needs the top's netlist and was not run. Four mutants in control logic
survive (the coefficient SRAM's enable and the March engine's element
counter) and stay listed by the mutants check, which passes.

5 Rebuilt lane
==============

The lane was built again from a clean checkout on a new machine
(``make lane-final lane-views``, RTL of commit 9d347cf, settings of commit
cdd376d) and judged with ``signoff run signoff/rbs_lane.toml --record``,
every check, mode and corner. It passed again, with the figures of the
following table, which runs/signoff.csv holds.

============================== ===================
Figure                         Value
============================== ===================
Setup slack, worst mode        +0.235 ns
Hold slack, worst mode         +0.020 ns
Power (workload)               28.46 mW
Standard-cell area             378,985 um2
Wire length                    873,260 um
============================== ===================

Hold came out 25 ps below the earlier build's, with the same RTL and
settings on another machine, so the flow does not repeat exactly across
machines. The abstract of this build is written with its pin access opened
(top routing record, section 5).

6 Run at peak workload
======================

The same database was judged again with ``signoff run
signoff/rbs_lane.toml --record`` at commit ca10b5d, after the bench gained
its power window over the full-rate traffic (function record, section 4)
and the lane's timing views were rewritten from its extracted parasitics
(top closure record, section 5). The database itself was not rebuilt:
since cdd376d the lane's constraints changed only in the branch that
writes its views. The run passed, with the figures of the following table.

============================== ===================
Figure                         Value
============================== ===================
Setup slack, worst mode        +0.235 ns
Hold slack, worst mode         +0.020 ns
Power (peak workload window)   39.95 mW
Static IR drop                 0.104% (1.25 mV)
Standard-cell area             378,985 um2
============================== ===================
