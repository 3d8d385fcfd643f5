.. ==========================================================================
.. layout_rules.rst              Antenna diodes and the TopMetal2 ring
.. ==========================================================================

=====================================
Antenna diodes and the TopMetal2 ring
=====================================

Two rules of the kit were broken in the top's GDS while sign-off passed:
antenna ratios on nets that cross a lane edge or enter an SRAM, and the
space between the two TopMetal2 rings. Both were found on a rebuild of
commit 26ab8b1 (run W-rebuild, ``make lane-final lane-views top-final`` in a
fresh clone on 8 threads), whose flow and sources equal run W's.

1 Antenna ratios
================

The lane abstract and the SRAM LEFs carry no antenna areas for the metal
and gates behind their pins, so ``check_antennas`` at the top counts only
top metal. The kit's antenna deck does see the whole GDS, but it takes a
net with a diode or a driver anywhere on it as protected on every layer.
A diode or driver drains the charge of a layer only once the metal up to
that layer joins it, so ``tests/layout_rules/strict_deck.sh`` makes a copy
of the kit's deck that drops the net-wide flag and counts a layer's ratio
as zero only where a diode or driver is joined by the metal up to that
layer. ``make layout-rules`` runs it on both levels' GDS, and a metal ratio
up to 220 stands against the limit of 200. On run W-rebuild it reported:

.. code-block:: text

   antenna-rbs_lane: PASS, 0 markers, 0 over the bar
   antenna-rbs_top: FAIL, 18 markers, 10 over the bar
     Ant.b_Metal3 at (2814.62, 913.62) ratio 1254.3: fails
     Ant.b_Metal4 at (1677.98, 1111.45) ratio 234.4: fails
     Ant.b_Metal3 at (2804.48, 1459.74) ratio 232.9: fails
     Ant.b_Metal3 at (1700.42, 1111.45) ratio 232.7: fails
     Ant.b_Metal4 at (1700.42, 1115.68) ratio 232.3: fails
     Ant.b_Metal4 at (2691.43, 1499.60) ratio 219.8: stands

Each marker is a gate, listed here once with the first of its pair. The
first lies inside lane 2 behind its ``cfg_wdata[10]`` pin, whose top net
also feeds lane 3, 1.1 mm east. The top's driver and the diode beside lane
2's pin stand 25 and 14 um from the pin, and the deck joined neither by
Metal3, so the metal that reaches them lies higher. The others lie inside
bank SRAMs (``A_ADDR``, ``A_BIST_ADDR`` and ``A_DIN`` pins), whose nets had
no diode. The SRAM's own wire takes 36% of the limit at ``A_ADDR[6]``
(``ANTENNAMAXAREACAR`` 72.5 in the 512 x 32 macro's LEF).

Diodes now stand beside the pins that can collect such charge, where a
short Metal1 or Metal2 joint reaches them (``flow/common/diodes.tcl``):

* Lane: each input pin and each SRAM signal input, before global routing
  and again after the stage's repairs, since a buffer put in front of a pin
  leaves the pin's diode on the driver's side. A diode beside a lane input
  inside the lane drains the top's wire too, so the top no longer places
  its 320 diodes outside the lane edges.
* Top: each input port but the three clock inputs, each SRAM signal input
  and each top gate that a lane output drives, after the global-route
  repairs, after the lane-output buffers and in the ECO stage.

The top's diodes are placed with every other cell locked. In trial X1 they
went in before global routing, as the lane edge diodes had, and the
legalizer's moves sent the clock net ``clknet_6_10_0_core_clk_regs`` round
lane 1: its guides spanned 2,023 um for 333 um between its pins, because
the mouth of the channel between lanes 1 and 2 had no Metal4 track left.
The stage's timing gate stopped at -0.257 ns (a 1.7 ns clock to
``u_config.gain[11]``). Global routing of the clock tree database with no
diode routed the net directly, and with only the port diodes, only the SRAM
diodes or only the lane output diodes it went round again, so any move of
cells there can cause it. With the cells locked only the diodes' own nets
are routed again, and trial X2 passed the gate at +0.267 ns.

2 TopMetal2 rings
=================

The VDD and VSS rings on TopMetal2 were 12 um wide and 2 um apart along the
north and south edges, which breaks TM2.bR (5 um beside a line wider than
5 um over a run of more than 50 um). The kit's deck measures that rule as
a separation between the layer and its own wide part and found no marker
in a run of its TopMetal2 table with the recommended rules on run
W-rebuild's GDS. ``tests/layout_rules/wide_space.drc`` measures the layer's
own space over such runs and keeps the markers beside a wide line:

.. code-block:: text

   space-rbs_top: FAIL, 2 markers, 2 over the bar
     TM2.bR at (16.24, 1786.82): fails
     TM2.bR at (11.66, 14.24): fails

The rings on those edges are now 9 um wide and 5 um apart, with each
outer edge where it was, so the ten tap stubs and the tap table are
unchanged. pdngen checks the fit with the widest ring, so it is allowed past
the die, and ``pdn_post.tcl`` stops (FLW-0977) if a ring reaches past it. A
trial with 12 um rings 5 um apart was stopped so. The wider gap also lets
pdngen place a VDD TopMetal2 strap at y = 1,762.5 um, 5.32 um from the VSS
ring.

3 Results
=========

The figures of both builds are given in the following table.

=================================== ======================= =======================
Figure                              Run W-rebuild           Run X
=================================== ======================= =======================
Strict antenna markers over 220     lane 0, top 10          lane 0, top 0
Strict antenna markers 200 to 220   lane 0, top 8           lane 0, top 2 (200.4)
TM2.bR markers (own space check)    2                       0
Antenna diodes                      lane 22, top 813        lane 523, top 3,925
Top setup, slow                     +0.255 (run W)          +0.059 ns
Top hold, worst corner              +0.055 (run W)          +0.033 ns
Lane setup, slow                    +0.252 (run W)          +0.129 ns
=================================== ======================= =======================

Run X is release 2.2's build (release record, section 5). ``make
layout-rules`` there reported:

.. code-block:: text

   antenna-rbs_lane: PASS, 0 markers, 0 over the bar
   space-rbs_lane: PASS, 0 markers, 0 over the bar
   antenna-rbs_top: PASS, 2 markers, 0 over the bar
     Ant.b_Metal3 at (2775.22, 981.47) ratio 200.4: stands
     Ant.b_Metal3 at (2776.11, 979.74) ratio 200.4: stands
   space-rbs_top: PASS, 0 markers, 0 over the bar
   layout-rules: PASS

The top's diodes are placed in three passes: 3,129 after the repairs, 576
after the lane-output buffers and none in the ECO stage, which found
nothing to repair. A pass adds a diode where none of the net's diodes lies
within 40 um, and in the final database 575 of the 3,262 pins have none
that near, since the locked placement leaves few free sites beside the SRAM
pin edges. The net of every input port and SRAM pin has a diode, at most
180 um from the pin. The lane placed 468 and then 30.

The top's worst setup path moved to a reset recovery path at +0.059 ns
(release record, section 5.2), and the lane-edge check missed by up to
35.8 ps on ``cfg_wdata[15]``. The cause of neither was traced in this
work; the lane-edge miss is traced and mended in the release record,
section 6.

4 Checks seen to fail
=====================

``judge.py`` failed run W-rebuild, as shown in sections 1 and 2. It also
failed a run whose antenna log stopped before the last rule ("the log
never reaches 'Executing rule Ant.i'"), a run with no status file
("KLayout status missing") and a report with a ratio that could not be read
("could not convert string to float"). ``strict_deck.sh`` stopped on a copy
of the kit's deck in which the diode flag was renamed ("the kit's deck has
changed, no line holds: put('has_diode', 0)"). Not run: the kit's full deck
with the recommended rules on the top (``make top-extra-decks``).
