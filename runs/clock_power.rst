.. ==========================================================================
.. clock_power.rst               Clock tree power runs for release 2.0
.. ==========================================================================

=================================
Clock tree power
=================================

Release 2.0 folds ECO 1 (SATSTAT) into the sources and cuts peak-workload
power to at most 215 mW by rebuilding the clock trees of both levels. The
budget is derived in the power integrity notes, section 3.3. Every figure
below is from sign-off's own power and timing checks (typical corner, mode
``func``, the locked bench and cases), each run with its own ``--out``.

1 Baseline: the folded design with release 1.2's flow
=====================================================

Run V0 built the folded design (commit bff4b0c) with release 1.2's flow in
a fresh clone whose build folder began empty (``make signoff``, cores 0 to
7). The lane's inputs do not change with the fold, and its database signs
off with the figures of run T to the last digit: "SIGNOFF PASS rbs_lane: 28
passed", setup +0.189205 ns, hold +0.055325 ns, 40.051 mW.

The top stopped at global route:

.. code-block:: text

   fanout12836/X                             8      9        (VIOLATED)
   [ERROR FLW-0982] The global-route estimate still has slew, load or fanout violations after the last repair.

The driver had 8 gates and the diode that the third antenna round had
added. Sign-off counts diodes as capacitance and not as fanout, and the
repair stage already counted fanout that way, so the global-route stage
now takes the same count (``flow/rbs_top/fanout.tcl``). With only that
change the top was built again from global route and judged by a plain
run: "SIGNOFF FAIL rbs_top (not signed off): 28 passed; failed:
electrical". The one miss is a bank input slew:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_lane[2].u_banks.g_bank[1].u_memory.u_macro/A_DIN[14] 0.6174 ns (at most 0.5952)

Setup is +0.603 ns and hold +0.007 ns, so SATSTAT signs off on timing in a
full build. In ECO 1 its flag and the fabric read of a core register set
the top's worst path at +0.18 ns. DRC, LVS, IR and every other check pass.
The power of the baseline is given by level and group in the following
table (mW).

============================ ====== ===== ========= =========== ======
Level                        Macros Clock Registers Other logic Total
============================ ====== ===== ========= =========== ======
Lane (run V0)                9.06   10.22 12.45     8.32        40.05
4 lanes                      36.23  40.90 49.79     33.29       160.20
Top's own cells (run V0)     42.84  16.62 13.30     10.75       83.51
Block                        79.06  57.52 63.10     44.03       243.71
============================ ====== ===== ========= =========== ======

The clock power of each level is given by part of the tree in the
following table, from the power check's per-instance power
(``power/instances.tsv``) as the power report tables it. Every buffer is an
``sg13g2_buf_16`` but the top's SRAM clock buffers (``sg13g2_buf_8``) and
some dummy loads.

========================== ===== ========== ===== ==========
Part                       Lane  Lane (mW)  Top   Top (mW)
========================== ===== ========== ===== ==========
Clock-pin buffer           1     0.038      --    --
Root and balance buffers   58    0.700      71    1.319
Trunk                      256   3.266      398   8.368
Leaves                     298   5.474      241   6.074
Gate buffers               --    --         8     0.082
Sink and split buffers     --    --         22    0.198
SRAM clock buffers         --    --         9     0.114
Dummy loads                181   0.680      93    0.429
Clock gates                29    0.065      11    0.040
Tree                       823   10.224     854   16.625
========================== ===== ========== ===== ==========

2 Lane
======

The lane's tree was rebuilt first, from run T's placed lane, twice side by
side: buf_4 leaves, a buf_8 root and clock-pin buffer and a buf_4
characterization buffer, with trunk buffers 100 um apart (run Va) and
200 um apart (run Vb). The builder placed buf_8 at the trunk's levels in
both. The two were judged by sign-off's power, slack, clocks and
electrical checks on their routed lanes.

================================ ========== ========== ==========
Figure                           Run T      Run Va     Run Vb
================================ ========== ========== ==========
Lane power (mW)                  40.05      34.32      34.23
Clock power (mW)                 10.22      4.50       4.42
Setup, slow (ns)                 +0.189     +0.089     +0.199
Hold, worst corner (ns)          +0.055     +0.069     +0.056
Clock-pin slew, typical (ps)     50.3       84.3       65.6
Register tree depth (buffers)    8 to 9     8 to 9     5 to 6
Insertion, slow (ns, mean)       1.802      2.213      2.048
Hold buffers after the tree      283        334        335
================================ ========== ========== ==========

Run Va lost 0.10 ns of setup, with its register tree as deep as run T's
and the registers' arrivals spread by 0.451 ns against 0.287 ns. Run Vb
keeps release
1.2's setup margin and cuts the clock power to 4.42 mW, against the
budget's 4.73 mW for sizing alone. Its SRAM clocks lie 0.310 and 0.278 ns
ahead of their read registers. Run Vb's settings were taken (commit
6753600).

3 Top
=====

The top was then built with the lane of run Vb.

Run Vb (top) took the lane's settings as they were, with buf_4 trunk
buffers 200 um apart. The trunk buffers drove 0.14 to 0.22 pF each, with
edges up to 355 ps at the slow corner, and the register tree's insertion
rose to 4.8 ns. After routing, the repair stage read hold at -0.206 ns,
and its repair, which made it -0.375 ns, was not kept. Sign-off gave:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.20627 ns (at least 0), g_lane[0].u_banks.g_bank[0].read_register[18]$_DFF_P_/Q to g_beam[3].u_beam.cross_data[18]$_SDFF_PN0_/D; 15 of 5639 endpoints miss, by 1.205 ns in all

Its final clock report also put three banks' clocks 0.05 to 0.10 ns behind
their read registers, although each had been hung 0.13 to 0.25 ns ahead.
The report did not fail the stage, so it now does (FLW-0967). Hanging the
SRAM clocks after the sink and split buffers, which the same commit does,
changed none of those figures by itself.

Run Vc takes ``sg13g2_buf_8`` as the trunk's buffer (``-buf_list``), as the
budget assumed, and buf_8 for the gate and split buffers. Sink buffers,
like leaves, are buf_4.

================================ ========== ========== ==========
Figure                           Run V0     Run Vb     Run Vc
================================ ========== ========== ==========
Top's own power (mW)             83.51      74.67      75.73
Clock power (mW)                 16.62      7.96       9.13
Setup, slow (ns)                 +0.603     +0.184     +0.454
Hold, worst corner (ns)          +0.007     -0.206     +0.040
Clock-pin slew, typical (ps)     78.2       110.5      116.1
Port register skew, slow (ns)    0.225      0.420      0.330
Insertion, slow (ns)             3.71       4.78       4.20
================================ ========== ========== ==========

With run Vb's lane (34.23 mW), run Vc gives 75.73 + 4 x 34.23 = 212.65 mW
for the block. Every SRAM clock lies inside its window after repair (0.001
to 0.394 ns ahead). The settings of run Vc were taken (commit e3dec27) and
built again in full as release 2.0 (release record, section 3).

Not done: data-path downsizing on paths with over 0.5 ns of setup slack
was not tried, since the trees alone reach the goal.
