.. ==========================================================================
.. release.rst                   Release 1.0 build and sign-off
.. ==========================================================================

=================================
Release 1.0
=================================

Release 1.0 is commit 823f7d2. It was built by ``make signoff
SIGNOFF_RECORD=--record`` in a fresh clone of that commit with an empty
build folder, from synthesis to GDS and the hand-off views for both levels,
on 15 cores, from 23:02 to about 03:10. Each level was judged twice, by a plain
``signoff run`` with ``--record`` and by a ``signoff run --release``. The
block is not signed off: the lane passes, and the top fails on the rows
listed in section 3.

1 Stages
========

The stage times are given in the following table, from the flow's logs.
The lane's sign-off runs went beside the top's build, and the top's two
runs went side by side.

============================== ============ ============ =============================
Stage                          Lane         Top          Notes
============================== ============ ============ =============================
Synthesis                      1 min 14 s   1 min 23 s
Floorplan and grid             17 s         43 s
Placement                      8 min 20 s   12 min 53 s
Clock tree                     1 min 25 s   3 min 48 s   top: 19 sink buffers
Global route                   4 min 10 s   8 min 31 s   overflow 0 on both
Detailed route                 21 min 4 s   27 min 27 s  0 violations on both
Repair stage                   --           28 min       top: not kept (section 2)
Final report and GDS           2 min 5 s    4 min 18 s
Views and hand-off             about 10 min (both)
Sign-off, plain run            51 min       60 min
Sign-off, release run          18 min       61 min       lane: main DRC decks only
============================== ============ ============ =============================

The lane's netlist from this build is identical to that of the lane built at
commit cdd376d (same SHA-256 of ``6_final.v``), and its sign-off figures
agree with the lane's earlier record to every digit. Two files left in the
clone's build folder by a stopped earlier build of the same lane (a routed
database and a router report) were removed before the routing stage that
writes them ran.

2 Verdicts
==========

The verdicts are given in the following table.

============ ================== =============================================
Level        Run                Verdict
============ ================== =============================================
``rbs_lane`` plain, ``--record`` SIGNOFF PASS, 30 checks passed
``rbs_lane`` ``--release``      SIGNOFF PASS, 30 checks passed, record within
                                2% of ``runs/signoff.csv``
``rbs_top``  plain, ``--record`` SIGNOFF FAIL: failed clocks, electrical; open
                                mutants, sdc; 26 checks passed
``rbs_top``  ``--release``      SIGNOFF FAIL: failed mutants, clocks,
                                electrical, sdc; 27 checks passed
============ ================== =============================================

The top's summary lines of the plain run are given below.

.. code-block:: text

   FAIL  electrical   10 of 28 items passed, 914 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_map.u_memory.u_macro/A_WEN
                0.7129 ns (at most 0.5952), g_lane[2].u_banks.g_bank[1].u_memory.u_macro/A_DIN[9]
                0.6988 ns (at most 0.5952)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst wire13168/X 27 (at most 8)
   PASS  slack        63 of 63 items passed, 931 s
   FAIL  clocks       33 of 34 items passed, 1125 s
           fail pending/slew/*: nothing fails under the pending row rbs_top:clocks:slew/*: remove the row
   OPEN  sdc          31 of 34 items passed, 1132 s
   OPEN  mutants      1 of 2 items passed, 1332 s
   PASS  lvs          12 of 12 items passed, 3219 s
   PASS  drc          3 of 3 items passed, 3621 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL rbs_top (not signed off): 26 passed; failed: clocks, electrical; open: mutants, sdc

The clock check failed only because the clock slew row of run K was still
in the pending list and nothing failed under it: the worst clock pin was
57.4 ps against 150 ps at the typical corner. That row has been taken out,
and rows for the new electrical misses were added (commit 326c1b1). With that
list, ``signoff run signoff/rbs_top.toml --only clocks,electrical`` on the
same release build (at commit fff535d) gave clocks PASS, 33 of 33 items, and
electrical OPEN, every failing item under its row. A plain run of the top
would then be left with open rows only (electrical, sdc, mutants); its
release run fails on them all the same.

3 Figures
=========

The main figures of both levels are given in the following table. The
top's power counts each lane at its own run's power, since the lane's run
had ended before the top's began.

=============================== ===================== =========================
Figure                          ``rbs_lane``          ``rbs_top``
=============================== ===================== =========================
Setup slack, worst              +0.235 ns (func,      +0.490 ns (func and
                                slow)                 mbist, slow)
Hold slack, worst               +0.020 ns (fast)      +0.030 ns (fast)
Clock slew, worst (typical)     50.6 ps               57.4 ps
Die area                        914,080 um2           8,086,400 um2
Cell area                       378,985 um2           425,740 um2
Power, peak workload            39.95 mW              244.0 mW
Static IR drop, worst rail      0.104%                0.908% (10.9 mV)
DRC markers, LVS                0, clean              0, clean
Coverage, lines and branches    99.5%, 99.4%          98.4%, 95.8%
Mutants caught, all and control 30 of 30, 16 of 20    25 of 30, 18 of 20
=============================== ===================== =========================

The two levels' drops at 1.25 times the peak workload sum to
(0.908% + 0.104%) x 1.25 = 1.27%, within the 2% budget.

The rows that stand are these, each with its cause in ``signoff/pending``:

- electrical, slew: two SRAM input pins at the end of about 600 um of wire
  from a small driver, 0.713 and 0.699 ns against 0.595 ns at the slow
  corner;
- electrical, fanout: one long-wire buffer of the global-route repair
  drives 27 gates;
- sdc: the bound from ``hresetn`` to the crossing reset synchronizers on
  ``core_clk`` is 18.5 ns against the check's 8.5 ns;
- mutants: 25 of 30 against a bar of 26.

4 Own checks
============

The project's own checks on the release build gave the results in the
following table.

========================== ======================================================
Check                      Result
========================== ======================================================
Model tests                pass (19 and 20 tests)
Reset simulation           pass on both levels, no unknown control output
Macro reset                pass on both levels
Scan shift                 pass, all 20 chains of the top and the lane's 4
BIST through the TAP       pass on all 17 macros, and a stuck bit shows as fail
                           bit 8 alone
Flat timing                pass in every mode: setup +0.490 ns, hold +0.025 ns
                           at the fast corner
Current density            pass at 1.25 times peak: top worst 61.9% of the LEF
                           limit (a Metal1 element on VSS), lane worst 26.6%
========================== ======================================================

In the make run itself the top's scan shift and BIST simulations ran beside
the two sign-off runs of the top, at a load of 30 on 15 cores, and both ran
past their 300 s limit, so they failed there. They were run again in the
same clone once the sign-off runs had reached their DRC step, and passed.
The make target now runs them after the sign-off runs.
