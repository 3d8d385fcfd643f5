.. ==========================================================================
.. rbs_top_eco1.rst              ECO 1 on the release 1.1 top
.. ==========================================================================

=================================
Top ECO 1 runs
=================================

ECO 1 adds the sticky saturation register SATSTAT to the released top by a
scripted stage on release 1.1's routed database (``flow/rbs_top_eco1.mk``).
The runs below started from the release 1.1 build of run S, made from
commit 238b59c in a separate clone, with ``ECO1_START_BUILD`` and the
sign-off variables ``start_build``, ``lane_views`` and ``lane_report``
pointed at that clone's build. The patch is ``eco/saturation_flag.patch``
in both of its parts (RTL, then bench and model). Every stage ran on 4
threads.

1 Stage
=======

The stage times of the last build are given in the following table, from
the flow's logs.

===================================== ========== ===========================================
Step                                  Time       Notes
===================================== ========== ===========================================
Patched sources and synthesis         25 s       bench cases from the patched generator
Register comparison                   2 min 30 s 4 SAT groups; kept for the same netlists
Insertion, placement, clock and scan  15 s
Global route, repair, detailed route  8 min      detailed routing 5 min 26 s
Antenna rounds and fill               4 min 20 s one round: 29 diodes on 24 nets
Final report and GDS                  2 min 30 s
===================================== ========== ===========================================

2 Comparison and cones
======================

``netlist.py`` compared the 10,343 register, macro and output inputs of the
two synthesized netlists. 9,488 were equal by structure, 847 were proved
equal by SAT in Yosys, and 8 differ. The patched netlist has 8 new
registers and no register of the release is missing. The listed registers
are given in the following table.

==================================================== ======= ====================
Register                                             Status  Clock leaf
==================================================== ======= ====================
``g_beam[0..3].u_beam.out_saturated``                new     released leaves
``u_config.satstat[0..3]``                           new     released leaves
``u_ahb.ahb_hresp``, ``u_ahb.state[1]``, ``[3]``     changed --
``u_crossing.response_error``                        changed --
``u_crossing.response_read_data[0..3]``              changed --
==================================================== ======= ====================

The copied cones hold 1,048 cells of the patched netlist. Their 557 inputs
are released nets: 221 register outputs, 20 lane pins, 9 ports and 307
outputs of released gates whose nets the patched cones hold too, by
structure, so that those gates are not copied. 82 released cells were swept: 80
gates and buffers of the replaced next-state logic and 2 antenna diodes on
their nets. The new flops were stitched into chain 16 (3) and chain 17 (5),
which hold 687 and 689 flops against 684 and 684 before; chains 18 and 19
are unchanged at 685 and 174 (``build/eco1/scan_chains.txt``).

3 Causes and fixes
==================

Repair may not move a start cell's pin. On the first build it stopped with
RSZ-3006 on a released net that had taken new loads. Each released net with
new loads now reaches them through a buffer beside its driver (556 nets),
and one full net, ``u_ahb.state[5]``, hands its scan load to a relay buffer
of its own.

The global router routes only nets without wires, so the estimate from
global routes counts no wire on the released nets, and the first repair
read hold at -0.516 ns on SRAM inputs that the release meets. The first
complete build repaired on the placement estimate instead, which passed the
copied read-back cone at +0.102 ns. Sign-off then found the lines below.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.99772 ns (at least 0), u_config.address[1]$_DFF_PN0_/Q to u_crossing.response_read_data[0]$_DFF_PN0_/D
   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_crossing.response_error$_DFF_PN0_/D 3.854 ns (at most 2.507)

Drive-1 gates of the cone drove 205 to 277 fF of routed wire, and the held
net into ``response_error`` ran from a distant cone gate. Each start pin
that a cone drives now takes it through a buffer beside the pin, and repair
reads the global routes of the new nets. The clamp flag of beam 3 then
missed by 0.043 ns, because its flop was placed between its cone and the
SATSTAT logic, 300 um from its driving gate. New flops are now placed by
their D input alone.

``repair_antennas`` crashed in ``dbInst::getBBox`` (signal 11) on the routed
database, in the routing session and in a fresh one. The stage puts a diode
beside each violating pin itself and routes the net again, which cleared
every round in one or two passes.

The results of the three complete builds are given in the following table,
from sign-off at the slow corner in functional mode.

======================================= ============ ============ ============
Build                                   1            2            3
======================================= ============ ============ ============
Repair parasitics                       placement    global route global route
New paths at global route (ns)          +0.102       -0.041       +0.156
Worst setup, sign-off (ns)              -0.998       -0.043       +0.238
Slew or load misses (pins)              5            0            0
Sign-off, decks included                stopped      FAIL         PASS
======================================= ============ ============ ============

Build 1's sign-off run was stopped in DRC when build 2 replaced its
database. Build 2's run failed on setup and on its goal, and passed DRC and
LVS. Against the release, worst setup at the slow corner fell from +0.702
to +0.238 ns, on the clamp flag of beam 2, and worst hold moved from +0.055
to +0.052 ns at the fast corner.

4 Sign-off
==========

Build 3 was judged by ``signoff run signoff/rbs_top_eco1.toml --record``
with its own ``--out``, decks included, in 20 minutes. Its verdict line is
given below. The record check wrote the run's 18 main figures to
``runs/signoff.csv``, so that later runs are compared with them. The
database was built once more at d9e2410, whose only change keeps the
incremental router from writing a stray report file, and a second run with
``--record`` gave the same verdict and the same figures to the last digit.

.. code-block:: text

   SIGNOFF PASS rbs_top-eco1: 31 passed; not applicable: rebuilt, faults, record

The slack of each clock, worst over the mode, is given in the following
table in ns.

================ =========== =========== =========== =========== =========== ===========
Clock            Setup slow  Hold slow   Setup typ.  Hold typ.   Setup fast  Hold fast
================ =========== =========== =========== =========== =========== ===========
``core_clk``     +0.238      +0.192      +2.061      +0.132      +2.717      +0.052
``fabric_clk``   +4.575      +0.324      +7.077      +0.173      +8.489      +0.095
``test_clk``     +17.941     +0.314      +18.610     +0.176      +18.989     +0.099
================ =========== =========== =========== =========== =========== ===========

The setup figures are those of the functional and BIST modes. Shift mode
reads +1.565 ns at the slow corner, on the path group of its maximum delays.

The frozen check compares the final database with release 1.1's. Its
figures and the main layout figures are given in the following table.

========================== =============== ===============================================
Figure                     Value           Notes
========================== =============== ===============================================
cells_added                1,684           goal at most 2,096, twice the cone cells
cells_removed              80              the swept gates and buffers, each under except
cells_moved                0
cells_resized              0
nets_rerouted              3,047
DRC                        0 markers
LVS                        pass
Antenna (check_antennas)   0 violations
IR drop                    0.906%          limit 1.1%
========================== =============== ===============================================

The frozen check keeps outline, pins, pin order, placement and the clock
tree, and passes with its except rows: the 8 new flops and the 80 swept
cells. Logic is not kept, since the 8 changed registers' next state is the
change itself.

5 Project checks
================

``make eco1-scan-sim`` passed on the final netlist: every one of the 20
chains shifted a random pattern intact after its traced length, and chains
16 to 19 held the lengths that the stage wrote. ``make current-density`` on
the sign-off run passed, with the worst element at 49.9% of the LEF limit
(VSS, Metal1), against 70% allowed.

6 Not run
=========

The runs used the release clone's build through the configuration's
variables, so ``make signoff`` in this checkout, which builds the release
and then ECO 1 from default paths, was not run. The remaining project
checks then ran in this checkout on the third build, with the lane's files
from run S: ``make eco1-bist-sim`` (all 17 macros pass, the stuck bit shows
as fail bit 8 alone), ``make eco1-reset-sim`` on the patched RTL (no
control output unknown), and ``make eco1-signoff-checks``, in which flat
timing passes in every mode (setup +0.238 ns slow, hold +0.051 ns fast),
the lane edges agree within 4.1 ps on every port, and current density
passes. ``make eco1-handoff`` built the ECO top's hand-off views in
``build/handoff_eco1``.

7 Release build (run T)
=======================

One clean ``make signoff`` at e8e02f9 (run T, release record section 2)
rebuilt release 1.1 with databases equal to run S's, then built the stage
on that database, judged it and ran its checks: ``SIGNOFF PASS
rbs_top-eco1: 31 passed; not applicable: lock, rebuilt, faults``, now with
the record check compared against this record's rows. Its figures differ a
little from the third build's: 1,685 cells added (1,684), 3,072 nets
rerouted (3,047), setup +0.18363 ns (+0.238) on the same path of beam 2's
clamp flag, hold +0.051565 ns (+0.052). The start database and the lane's
views were equal to the third build's; the synthesized netlists differ only
in their source-path attributes, which name the checkout's folder, and the
stage's list of new cells differs first in one relay buffer's counter (490
in run T, 6 in the third build). The cause is in the step that gives each
start net with new loads a buffer of its own: it took the nets sorted as
Tcl handles, whose text holds each object's address, so their order, and
with it the buffers' names, their creation order and all that follows,
changed from one session to another (section 8).

The slack table of section 4 came from a query whose grouping of paths
into clocks was not recorded, and it cannot be repeated. Read from the
sign-off run's timing tables with each endpoint under the clock of the
register that it belongs to (macro and port endpoints left out), the
worst slack over ``func`` and ``mbist`` is given in the following table in
ns, for the third build and for run T.

============== =================== ===================
Clock          Third build         Run T
               setup slow / hold   setup slow / hold
               fast                fast
============== =================== ===================
``core_clk``   +0.238 / +0.052     +0.184 / +0.052
``fabric_clk`` +2.939 / +0.095     +2.912 / +0.095
``test_clk``   +6.492 / +0.099     +6.395 / +0.099
============== =================== ===================

8 Repeatable stage (run U)
==========================

After release 1.2, from 1b79a7b on, the stage takes those start nets in the
order of their names (``flow/rbs_top_eco1/insert.tcl``). Two clones of that commit at
folders of different name lengths each ran ``make eco1-final`` from run T's
release top (``ECO1_START_BUILD``), side by side, 4 threads each: both
named the relay buffer ``eco1_relay_548``, and their final databases are
equal byte for byte (SHA-256 a0dfcaa9...363b), as are their GDS files but
for the date fields. This build, run U, is a development build; release
1.2 stays run T's database.

Run U was judged by ``signoff run signoff/rbs_top_eco1.toml`` with
``start_build``, ``lane_views`` and ``lane_report`` set to run T's release
build: ``SIGNOFF PASS rbs_top-eco1: 31 passed; not applicable: lock,
rebuilt, faults``. The project checks on it pass: scan shift (20 chains up
to 689 flops), BIST, the reset simulation of the patched RTL, flat timing
(setup +0.180 ns, hold +0.055 ns), the lane edges (within 3.7 ps) and
current density (worst 50.0%). Its figures are given in the following
table beside run T's.

============================ =============== ===============
Figure                       Run T           Run U
============================ =============== ===============
Cells added, removed         1,685, 80       1,682, 80
Cells moved, resized         0, 0            0, 0
Nets rerouted                3,072           3,049
Setup, worst (slow)          +0.18363 ns     +0.180103 ns
Hold, worst (fast)           +0.051565 ns    +0.059904 ns
``core_clk`` setup / hold    +0.184 / +0.052 +0.180 / +0.060
``fabric_clk`` setup / hold  +2.912 / +0.095 +2.866 / +0.095
``test_clk`` setup / hold    +6.395 / +0.099 +6.469 / +0.096
Static IR drop               0.906%          0.906%
DRC markers                  0               0
============================ =============== ===============

Run U's worst setup path is no longer beam 2's flag but the fabric read
of a core register (``u_config.address[11]`` to
``u_crossing.response_read_data[1]``), at +0.180 ns.
