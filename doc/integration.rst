.. ==========================================================================
.. integration.rst               Integration notes for the chip
.. ==========================================================================

======================================
Rebanding switch integration notes
======================================

1 Block
=======

1.1 Outline and contents
------------------------

The rebanding switch (``rbs_top``) is one hard block per polarization, so
the chip places two of them, each between the channelizer and the
beamformer of its polarization with its eight beam ports on the south edge.
It contains four lanes (``rbs_lane``, one hardened view placed four times,
all R0), 17 SRAMs and one supply pair (VDD, VSS) at 1.20 V typical. Ports
and registers are specified in the Rebanding switch interface, and the
supply is described in the Rebanding switch power integrity datasheet.

Every figure in these notes is from release 1.1, run S, commit 238b59c.
Run S was made by ``make signoff`` in a fresh clone whose build folder began
empty. It built both levels from synthesis to GDS and the hand-off views,
and ran both levels' sign-off and the project's own checks. The block as
built is given in the following table, from the routed databases of both
levels and their sign-off runs. The cell counts take standard cells and
antenna diodes, and leave out fill, SRAMs and lanes.

========================== ==============================================
Item                       As built (release 1.1, run S, commit 238b59c)
========================== ==============================================
Outline (die)              4,480 x 1,805 um, origin at the south-west
                           corner
Core                       4,419.36 x 1,742.58 um
Lanes                      1,070 x 854.28 um at x = 40, 1,140, 2,240 and
                           3,340 um, y = 70.08 um
Cells                      29,197 in the top and 23,563 in each lane,
                           123,449 in the block
Standard-cell area         425,301 um2 in the top and 380,472 um2 in
                           each lane
Power at the peak workload 244.1 mW (typical, mode ``func``), 203.4 mA
                           per rail
========================== ==============================================

The power is that of the top's sign-off power check over the peak-workload
window of the top's bench (239,791 to 252,683 ns), in which every beam
carries a sample in every cycle. Each lane counts with the 40.05 mW of the
lane's own sign-off run, which had ended before the top's run started, so
the block's power is four lanes of 40.05 mW and 83.92 mW of the top's own
cells and SRAMs. Glitch power is left out, because the activity comes from
a simulation without cell delays.

1.2 Hand-off views
------------------

The hand-off views are listed in the following table. ``make handoff``
builds them from the routed database of each level into ``build/handoff``,
one folder a level, and ends with a checksum list of every file
(``SHA256SUMS``). Each file is named after its level (``rbs_top.lef``,
``rbs_top_slow.lib``, ``rbs_top_func.sdc`` and so on). Each Liberty view is
written in a session of its own, with the clock ports undriven, because the
timing model would otherwise count the port's driver into every arc.

=========== ========================================== ============================
View        Content                                    Corners or modes
=========== ========================================== ============================
Database    Routed OpenROAD database (ODB)             n/a
GDS         Routed block, with the lane's layout and   n/a
            the PDK's cell and SRAM layouts merged
LEF         Abstract with pins, supply landings and    n/a
            routing obstructions
Liberty     Timing model of the block's ports          slow (1.08 V, 125 C),
                                                       typical (1.20 V, 25 C),
                                                       fast (1.32 V, -40 C)
Netlist     Verilog, with ``rbs_lane`` kept as a       n/a
            module
SPEF        Parasitics of the level's own routing,     slow, typical, fast
            from one extraction of its database with
            capacitances scaled by 1.12, 1.0 and 0.88
SDC, flat   Constraints as read, written by            ``func``, ``shift``,
            ``write_sdc``, with every port budget      ``mbist``
            against a named register clock pin
SDC         The committed constraints, which pick      all three, by
            that pin from the layout                   ``SIGNOFF_MODE``
Pin order   Edge, order, layer and centre of every     n/a
            pin, supply straps and taps last
=========== ========================================== ============================

The top's SPEF holds the top's nets alone, with each lane as a block, so a
flat analysis reads both levels' SPEF. Each flat SDC is written with the
level's slow and fast SPEF loaded, because the committed SDC takes the
reference pin of the port budgets from the routed clock arrivals (section
4.1). The committed SDC sources the sign-off tool's SDC procedures
(``/opt/signoff/sdc.tcl``) to pick that pin, so a chip-level tool without
them must read the flat SDC. The SRAMs' own LEF and Liberty views come from
the IHP SG13G2 kit and are not part of the hand-off.

The views of run S are listed in the following table, with the size and
SHA-256 sum of each file as ``make handoff`` wrote them to
``build/handoff/SHA256SUMS``. A copy of the views can be checked against
these sums with ``sha256sum -c`` in its ``handoff`` folder.

=============================== =========== ================================================================
File                            Bytes       SHA-256
=============================== =========== ================================================================
``rbs_lane/rbs_lane.gds``        29,968,880 5724bad676eebec56bb8215ee76f639ec74cac6774d492c1f3f9e4d7f2e21771
``rbs_lane/rbs_lane.lef``            41,432 23a188b7703dfdd7cfcd1b9d1fc6b0319815c3b417bf2cd54e742ae9ecbf9cdf
``rbs_lane/rbs_lane.odb``        52,941,527 1e8d5f42c2db7ee436075aca872d8ed5e7f2004e1b449dfa6168f27a7b11b704
``rbs_lane/rbs_lane.sdc``             5,316 35beaa439e7b64649b60a2c46db27716cb9e4114ef081b6d60609ea171fc9036
``rbs_lane/rbs_lane.v``           2,594,163 82e7bb3a51c1ebf2fd48d196745f0b7dc67cd4292fd1723aa0a389e505fca834
``rbs_lane/rbs_lane_fast.lib``      539,827 3a92ff01ac50b25cd14953b5c2d8945a904d1d97756314e71921c97c51e67902
``rbs_lane/rbs_lane_fast.spef``  21,365,648 b444478038ea56e36c0fdfa98b46c53cf65aa872dd75bd8a74f9d56309037fc9
``rbs_lane/rbs_lane_func.sdc``       65,341 410784ca85e3ff4642112920bdd90e93f187a278176369a020968232e82a3cef
``rbs_lane/rbs_lane_mbist.sdc``      65,386 c3bd8bde64022fac58921b3c4ec051bd462cb2f4b32393fbfe3fb2650ff458cd
``rbs_lane/rbs_lane_pins.txt``       18,063 56e6a2721214297a410dabf6fe77c50cb61bfab978002330c9ccb7d8d7769343
``rbs_lane/rbs_lane_shift.sdc``      65,352 5b5247ebe6121509bd23446769044c239c6da52de35985d5b4d7a7bf24db66ce
``rbs_lane/rbs_lane_slow.lib``      538,981 1f57e76bf37adfb12201e721d490f6f3a2836b3f93694163e24c8a643ec62748
``rbs_lane/rbs_lane_slow.spef``  21,354,306 c1f53f768476de966f7c1aeb1e8d587b0c537e9c551bdd016ff29c3b36b98b63
``rbs_lane/rbs_lane_typ.lib``       539,265 3b67ff8f3cc37603143f8589401a8c0585e649aedf2b30366cfd17b499cde062
``rbs_lane/rbs_lane_typ.spef``   21,358,258 ac0866c8dac2010ae095b7faa7cb419c04727d8156ac419379b49dde8e289985
``rbs_top/rbs_top.gds``         100,620,818 dfc8693aacf7c24e4657b46c307f4464e585d35f313da77b3d4512ff9264fe39
``rbs_top/rbs_top.lef``              81,715 091243c408d091c9c1c2287a361384a852e8af128865046b6bb2cf3bb2de05d8
``rbs_top/rbs_top.odb``         174,295,269 29381e0e1f44a6df57d333211977c04d1730a669084c47271349d190fa4c6d58
``rbs_top/rbs_top.sdc``              14,218 3ee5cd2f7e25ec216405f5d3d008b31bd50cac87b7bce6e4a10783adfc2b7167
``rbs_top/rbs_top.v``             3,329,986 9e317570e59093b32389282f16d3d33e7bbab6ad5f5a65937263115bb6ee3c5c
``rbs_top/rbs_top_fast.lib``        255,183 addc0f781dda79a5dc891e3b15205e3830eca7910390c571d6b926c224380563
``rbs_top/rbs_top_fast.spef``    39,921,743 32f736d4613eb3ee01c1a155cf865de6bc7efd33860dcda05f16532c766ee0cf
``rbs_top/rbs_top_func.sdc``        151,318 d0016291703634cc7314a8856cfb833051b55f84d183671278ea55142949d389
``rbs_top/rbs_top_mbist.sdc``       151,436 1f1a1568515b67b79dfc62447c39382e3de98904f456231310d0d44a7cab1c5a
``rbs_top/rbs_top_pins.txt``         27,459 d990723b6452006a65fd7d7e20494a0dca51259aa0022186fb42da5a8636c0d5
``rbs_top/rbs_top_shift.sdc``       151,545 cf002246c55b635e2f22cfb9bd11a78a644c7a2cfa40d584fb8f47996b07f455
``rbs_top/rbs_top_slow.lib``        255,156 eaad6d47017b22632e01292d410627af1fd137065a038af989f559e247720b8b
``rbs_top/rbs_top_slow.spef``    39,903,612 1e4f49c578abf95cf3664a995e0aad07b095a5a09f5380d05816bbde6950e912
``rbs_top/rbs_top_typ.lib``         255,156 88c4122456d676b00ebe4f7b31336f7075e5bbba8d5a8ff160b7f92e625a092e
``rbs_top/rbs_top_typ.spef``     39,910,420 22786658e438f51d14ab2b2328314b9af1960e5534aed1142a50147f61501732
=============================== =========== ================================================================

The lane's views were checked by the top's sign-off of run S. Its macros
check found the lane's LEF to be the one that the top was laid out with,
and the lane's Liberty and RTL to have the LEF's pins and directions. The
lane's layout in the top's GDS matched the lane's own GDS. LVS and DRC
passed with each lane as a black box checked at its edge, because the
lane's own run had passed, and the top was timed against the lane's
Liberty. Flat timing of run S, with the lane's netlist and parasitics from
its sign-off, met in every mode at the slow and fast corners, with a worst
setup slack of +0.549 ns (``func`` and ``mbist``, slow, inside the lanes)
and a worst hold slack of +0.054 ns (fast). The top's own views have not
been read by a chip-level tool. Their LEF was compared with the top's
routed database of run S, and its 338 pin shapes and its 4,480 x 1,805 um
size agree. Each of the three Liberty views names all 328 signal ports and
no other.

Both levels are signed off in run S. Each level's plain ``signoff run``
and its ``--release`` run gave SIGNOFF PASS, with 29 checks passed for the
lane and 30 for the top, and every project check that ``make signoff``
runs passed. The main sign-off figures are given in the
following table.

=============================== ===================== ======================
Figure (sign-off, run S)        ``rbs_lane``          ``rbs_top``
=============================== ===================== ======================
Setup slack, worst              +0.189 ns (func,      +0.702 ns (func and
                                slow)                 mbist, slow)
Hold slack, worst               +0.055 ns (fast)      +0.055 ns (fast)
Clock pin slew, worst (typical) 50.3 ps               54.7 ps
Static IR drop, worst rail      0.104%                0.904% (VSS), 0.798%
                                                      (VDD)
DRC markers, LVS, antennas      0, clean, 0           0 (main decks), clean,
                                                      0
Mutants caught, all and control 30 of 30, 16 of 20    27 of 30, 18 of 20
=============================== ===================== ======================

The top's DRC runs the kit's main rule decks only, as for any design of
over 10,000 cells, and the lane's DRC runs the extra decks as well. The
extra decks on the top are not part of ``make signoff``; in a run of their
own on run S's GDS (``make top-extra-decks``, second attempt) every part
ended with 0 markers, the latch-up part after 5 h 23 min (release record,
section 1.5).

Release 1.0 (commit 823f7d2) was not signed off at the top. The runs that
closed it are kept in the top closure record. Run S gives every sign-off
figure that run R recorded (commit a7eb01c, closure record, sections 37
and 38), to the last recorded digit. Against release 1.0 the top holds 422
fewer cells and each lane 89 more, the ``out1`` group lies 21.12 um further
west (section 2.2), and the clock trees have a buffer at the lane's clock
pin and one after each top clock gate whose tree lies beyond 100 um, so the
insertion delays of section 4.1 differ from those of release 1.0.

The top's own timing reads the lane's views, which agree with flat timing
within 4.5 ps on every lane port, in every mode and at both corners, in run
Y (release record, section 6). Each lane output whose top loads lay more than 50 um from its pin has an
``sg13g2_buf_4`` 5 um outside the lane's edge at that pin. Without these
buffers the views part from flat timing in step with the length of top wire
from a lane output to its first top cell, because the view gives an output's
delay and slew into a lumped load (closure record, section 31). A chip that
places these lanes should keep each lane output's first cell as near its
pin, within 50 um, or its timing through the views will part from flat
timing in the same way. The lane's clock pin drives one ``sg13g2_buf_8``
beside it, so its view carries the lane's whole clock wire in its latency. A
chip that times the lanes through these views should refer its port budgets
to the same registers as flat timing. The constraints' clock-arrival
procedure counts the SRAMs' and the lanes' clock pins in the mean arrival
unless the session's database lists them as blocks.

2 Pins
======

2.1 Pin sides and layers
------------------------

Signal pins lie on the north and south edges only, as given in the
following table. The east and west edges carry supply taps alone. Every
signal pin is a Metal4 rectangle of 0.20 x 0.72 um at the die edge, and
the pins of a group stand at a pitch of 0.96 um.

====== ======================================================== =======
Edge   Pins                                                     Count
====== ======================================================== =======
South  Beam inputs (23 per beam) and outputs (22 per beam)      180
North  Test and scan (46), clocks with ``core_rst_n`` and       148
       ``hresetn`` (5), AHB-Lite (97)
East   Supply taps                                              0
West   Supply taps                                              0
====== ======================================================== =======

2.2 Pin order
-------------

The pin groups follow the order of ``flow/rbs_top/pin_order.txt``, from west
to east on each edge, and each group keeps the order of its ports there.
The south groups follow the neighbours' order, because the channelizer and
beamformer sit side by side below the block. An input group lies under its
own lane's beam pins, and an output group near the foot of the channel east
of its lane, through which the beam runs south. The placed groups are given
in the following table (x of the first and last pin centre).

======== ======== ========== ===== ======================= ===========
Position Edge     Group      Pins  Span (um)               Width (um)
======== ======== ========== ===== ======================= ===========
1        south    ``in0``    23    909.60 to 930.72        21.12
2        south    ``out0``   22    1,124.64 to 1,144.80    20.16
3        south    ``in1``    23    2,009.76 to 2,030.88    21.12
4        south    ``out1``   22    2,203.68 to 2,223.84    20.16
5        south    ``in2``    23    3,108.96 to 3,130.08    21.12
6        south    ``out2``   22    3,303.84 to 3,324.00    20.16
7        south    ``in3``    23    4,209.12 to 4,230.24    21.12
8        south    ``out3``   22    4,403.04 to 4,423.20    20.16
1        north    ``test``   46    1,615.20 to 1,658.40    43.20
2        north    ``clocks`` 5     2,241.12 to 2,244.96    3.84
3        north    ``ahb``    97    2,778.72 to 2,870.88    92.16
======== ======== ========== ===== ======================= ===========

Within a beam group the order is ``i[0]`` to ``i[9]``, ``q[0]`` to ``q[9]``,
``valid``, ``sof`` and, for inputs, ``ready``. The test group holds
``jtag_trst_n``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``test_mode``,
``scan_en``, ``scan_in[0:19]`` and ``scan_out[0:19]`` in that order. The
clock group holds ``jtag_tck``, ``core_rst_n``, ``core_clk``, ``hclk`` and
``hresetn``, and the AHB-Lite group holds its ports in the order of the
file. The hand-off pin order file gives every pin's centre.

2.3 Routing layers and keep-outs
--------------------------------

The layers are used as given in the following table. The signal wire is
the routed length of every net but the supplies in the final database of
each level in run S, as that level's sign-off also gives it.

=========== ============================================== ====================
Layer       Use in the block                               Signal wire (mm)
=========== ============================================== ====================
Metal1      Cell pins and rails                            0
Metal2      Signals                                        544 top, 251 lane
Metal3      Signals                                        1,047 top, 390 lane
Metal4      Signals, pins, SRAM supply pins                411 top, 158 lane
Metal5      Signals, SRAM straps                           838 top, 75 lane
TopMetal1   Supply straps (top and lane), ring, north taps 0
TopMetal2   Supply straps (top), ring, east and west taps  0
=========== ============================================== ====================

The block leaves no layer free. Its LEF obstructs Metal1 to TopMetal2 over
the whole outline, with Metal4 cut back only around each pin, from the edge
to the pin's inner end, so the chip routes no signal, clock or supply over
the block. Signals reach the pins on Metal4 from outside the outline. The
chip's supply ring meets the block only at the ten tap stubs of section 3.
The block's own ring on TopMetal1 and TopMetal2 lies in the margin between
core and die edge, from 2.24 um inside the edge, so chip metal that runs
along the edge on those layers must keep the kit's spacing to it. Its
TopMetal1 rings on the west and east edges are 12 um wide and 2 um apart,
and its TopMetal2 rings on the north and south edges are 9 um wide and
5 um apart. A wide TopMetal2 line of the chip beside the block must keep
5 um from the ring (TM2.bR).

2.4 Antennas
------------

The block's LEF carries no antenna areas for the metal and gates behind its
pins. Every input port but the three clock inputs (``core_clk``, ``hclk``
and ``jtag_tck``) has an antenna diode beside its pin inside the block, so
chip metal on an input is drained wherever the chip routes it. An output
port's driver reaches the pin only through the block's own metal, so each
chip gate that an output drives needs a diode beside it.

3 Supply
========

3.1 Taps
--------

Each rail enters at five taps, which are the only supply connections of the
block. The north taps are TopMetal1 stubs 20 um wide that carry a TopMetal1
strap of their rail past the block's own ring to the die edge (VDD from
y = 1,798.82 um, VSS from y = 1,784.82 um). The west and east taps are
TopMetal2 stubs 10 um wide that do the same for a TopMetal2 strap,
reaching 4.24 um (VDD) and 18.24 um (VSS) in from the west edge and
4.40 um and 18.40 um in from the east edge. The taps are given in the
following table, with their current at 1.25 times the peak-workload power
and the share of 70% of the LEF limit that the landing's width carries.
The table is generated by ``make power-report`` from the sign-off runs,
and run S gives every current in it.

.. include:: power/taps.rst

The chip's connection to each tap must carry at least 72.6 mA at 70% of the
technology LEF's DC limits. Where a TopMetal2 ring meets a north stub, that
takes 11 cuts of TopVia2 at 7 mA each, for example a 3 x 4 array.

3.2 Drop at the taps
--------------------

The block's static drop is counted from its taps, which the IR runs hold at
1.20 V and 0 V. The chip's own grid from its supply to the taps, including
any difference between the five taps of a rail, must stay within what the
block leaves of the specification's 2% at 1.25 times peak-workload power.
That share is given in the following table, as the sum of the lane's and
the top's drops in run S.

.. include:: power/ir_sum.rst

Both rails meet the specification's 2%, with VSS the closer. The chip's
grid should therefore add no more than 8.9 mV on VSS and 10.5 mV on VDD at
the taps, at 1.25 times the peak-workload power.

4 Clocks and resets
===================

4.1 Clock ports
---------------

The clock ports are given in the following table with their insertion
delay as built, which is the mean clock arrival at the top's own registers
(lanes and SRAMs left out), and the largest offset of a port register from
that mean. Port registers are those on a timed path from an input or to an
output, the paths from ``hresetn`` and ``jtag_trst_n`` included. The
figures come from the top's hand-off netlist, SPEF and flat SDC of run S,
timed in mode ``func`` one corner a session, and they agree with the clock
arrival figures and port skew items of the top's sign-off. Inside each lane
the tree adds 1.63, 1.05 and 0.73 ns from the lane's pin at the slow,
typical and fast corners, timed in the same way on the lane's hand-off
views and equal to the lane's sign-off figures.

=============== =========== ======================== ==========================
Port            Frequency   Insertion delay,         Port register skew,
                            slow / typical / fast    slow / typical / fast
=============== =========== ======================== ==========================
``core_clk``    117.5 MHz   3.48 / 2.23 / 1.54 ns    0.19 / 0.11 / 0.08 ns
``hclk``        50 MHz      1.43 / 0.90 / 0.61 ns    0.17 / 0.11 / 0.08 ns
``jtag_tck``    25 MHz      1.67 / 1.07 / 0.74 ns    0.26 / 0.18 / 0.13 ns
=============== =========== ======================== ==========================

The port budgets of section 5 count from that mean arrival, not from the
clock pin. The chip's tree must therefore treat each clock pin of the block
as a sink with the insertion delay above, so that the block's port registers
and the neighbours' registers are balanced. The flat SDC of each mode names
the register that stands for the mean
(``g_lane[1].u_banks.g_bank[1].u_march.mem_write_data[29]`` on
``core_clk``, ``u_ahb.map_write`` on ``hclk`` and ``u_tap.state[1]`` on
``jtag_tck``). The largest ``jtag_tck`` offsets are at the TAP's status
synchronizer, which ``jtag_trst_n`` clears. The banks' read ports are
clocked 0.14 to 0.44 ns ahead of their read registers at the slow corner,
and the slot map's read port 0.08 to 0.27 ns ahead of its own.

Release 2.0 rebuilt both clock trees of smaller buffers, which changes
these figures, and releases 2.1 and 2.2 build them again. Release 2.2's
build, run X, gives the following figures from the port skew items of the
top's sign-off: the mean clock arrival at each clock's port registers and
their skew. Inside each lane the tree then adds 1.90, 1.18 and 0.78 ns at
the slow, typical and fast corners, with a port register skew of 0.18,
0.12 and 0.10 ns.

=============== =========== ======================== ==========================
Port            Frequency   Mean arrival,            Port register skew,
                            slow / typical / fast    slow / typical / fast
=============== =========== ======================== ==========================
``core_clk``    117.5 MHz   4.35 / 2.70 / 1.79 ns    0.27 / 0.17 / 0.11 ns
``hclk``        50 MHz      1.09 / 0.67 / 0.42 ns    0.14 / 0.09 / 0.06 ns
``jtag_tck``    25 MHz      0.98 / 0.61 / 0.41 ns    0.02 / 0.01 / 0.00 ns
=============== =========== ======================== ==========================

4.2 Asynchronous relations
--------------------------

The three clocks are asynchronous to each other and need no phase or
frequency relation, only their maximum frequency. ``core_clk`` drives the
lanes, banks, crossbar, slot map read port and BIST engines, ``hclk`` the
AHB-Lite slave and the slot map's write port, and ``jtag_tck`` the TAP.
Every path between them ends in a two-flop synchronizer or on data that a
synchronized handshake holds stable, and each is bounded to 8.5 ns without
clock latency and has no hold check. In scan shift the tester drives
``core_clk`` and ``hclk`` at 25 MHz, and each chain stays in one domain.

4.3 Resets
----------

Every reset is active low and asserts asynchronously. ``core_rst_n`` may
also be released asynchronously, because it reaches only synchronizers on
``core_clk``, which ``test_mode`` bypasses. ``hresetn`` and ``jtag_trst_n``
act on their domains directly, so the system must release them just after
a rising edge of ``hclk`` and ``jtag_tck``, within 10 ns and 20 ns of that
edge at the block's registers. The constraints time both releases as inputs
of their own clocks, with recovery and removal checked at every register
that they clear. ``hresetn`` also clears the core side's crossing reset
synchronizer on ``core_clk``, through a register on ``hclk`` that it clears
at once and that releases on the next ``hclk`` edge; that register's path
into ``core_clk`` is bounded to one core period like the other crossings.

At power-up ``core_rst_n`` and ``hresetn`` must be asserted together and
overlap by at least four ``hclk`` cycles with both clocks running, because
the configuration crossing is cleared only while both domains are in reset.
``jtag_trst_n`` must also be asserted at power-up. After that each reset may
be asserted alone, with the outcomes given in the Rebanding switch
interface, section 5.1. ``in{b}_ready`` rises at the third ``core_clk`` edge
after ``core_rst_n`` is released, unless memory BIST is active, and the AHB
slave takes a transfer in the first ``hclk`` cycle after ``hresetn`` is
released.

5 Port budgets
==============

The port budgets are the specification's limits, held in
``constraints/rbs_top.sdc``. They are external delays against the interface
clock at the block's registers (section 4.1), and the minimum external delay
is 0 ns throughout. They are listed by mode in the following table (ns).
``mbist`` is timed as ``func`` with the BIST mode held at 1.

==================================================================== ======== =========== =======
Ports                                                                Clock    func, mbist shift
==================================================================== ======== =========== =======
Beam inputs ``in{b}_i``, ``in{b}_q``, ``in{b}_valid``, ``in{b}_sof`` core_clk 3.4 in      20 in
``in{b}_ready``                                                      core_clk 3.4 out     20 out
Beam outputs ``out{b}_*``                                            core_clk 4.25 out    20 out
AHB-Lite inputs                                                      hclk     9 in        20 in
``hresetn``                                                          hclk     10 in       20 in
AHB-Lite outputs                                                     hclk     9 out       20 out
``test_mode``, ``scan_en``, ``scan_in[18:0]``                        core_clk 4.255 in    20 in
``scan_out[18:0]``                                                   core_clk 4.255 out   20 out
``scan_in[19]``, ``scan_out[19]``                                    hclk     10          20
``jtag_tms``, ``jtag_tdi``                                           jtag_tck 20 in       20 in
``jtag_tdo``, from the falling edge                                  jtag_tck 20 out      20 out
``jtag_trst_n``                                                      jtag_tck 20 in       20 in
``core_rst_n``, to its synchronizers                                 none     8.5 max     --
``core_rst_n``, in shift                                             --       --          held at 1
==================================================================== ======== =========== =======

The clock periods are 8.51, 20 and 40 ns in ``func`` and ``mbist``, and 40 ns
for every clock in ``shift``. Every input is timed with an ``sg13g2_buf_4``
driver, and the outputs with loads of 50 fF (beam outputs), 30 fF (AHB-Lite
outputs) and 20 fF (all others).

The neighbours must meet the following:

* The channelizer launches every beam input within 3.4 ns of ``core_clk`` at
  the block's registers and captures ``in{b}_ready`` within 3.4 ns, both
  including the chip's clock skew between the two blocks. It keeps the
  frame syncs of the four beams within 400 cycles of the earliest, or a
  late frame is paired with the next output frame.
* The beamformer takes one sample per cycle on every beam, because the
  outputs ignore backpressure, and captures them with at most 4.25 ns of
  wire, setup and skew and at most 50 fF of load.
* The AHB-Lite master and interconnect meet 9 ns each way, issue 32-bit
  transfers only, and accept wait states on every access to the core
  domain.
* Because hold is checked with 0 ns of external delay, each neighbour's
  clock-to-output and wire must cover the chip's clock skew to the block.

6 Scan and BIST
===============

6.1 Scan
--------

Scan shift needs ``test_mode`` and ``scan_en`` at 1. Each chain stays in one
domain. The chains as built are given in the following table, as the scan
shift simulation of run S traced them in the final netlists of both levels.

============ ============================= ============ ===============
Bits         Chains                        Clock        Flops a chain
============ ============================= ============ ===============
4 L to 4 L+3 lane ``L`` (0 to 3)           core_clk     611 or 612
16 to 18     top, core domain              core_clk     684, 684, 685
19           top, fabric domain            hclk         174
============ ============================= ============ ===============

The 20 chains hold 12,011 scan flops, 2,446 in each lane and 2,227 in the
top's own chains. At 25 MHz the longest chain loads in 27.4 us. The TAP is
not scanned. In run S the simulation shifted a pattern intact through the
lane's four chains and through all 20 of the top's chains, each after its
traced length.

6.2 Test access port and memory BIST
------------------------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions given in the following table. Test-Logic-Reset selects IDCODE.

=========== ======== ===============================================
Instruction Code     Data register
=========== ======== ===============================================
IDCODE      0001     32 bits, 0x52B5_0001
MBIST       1000     35 bits, ``{fail[16:0], done[16:0], active}``
BYPASS      1111     1 bit; every other code also selects BYPASS
=========== ======== ===============================================

The macro numbers of the MBIST register are given in the following table.

========== ==========================================
Number     Macro
========== ==========================================
0 to 7     banks, lane ``L`` has ``2 L`` and ``2 L + 1``
8          slot map
9 to 12    coefficient memory of lanes 0 to 3
13 to 16   sine memory of lanes 0 to 3
========== ==========================================

A run is made as follows:

1. Load the MBIST instruction and shift the register with bit 0 at 1. The
   Update-DR starts the run, which disables every lane and clears the map
   pages.
2. Wait at least 100 us in Run-Test/Idle. March C- makes ten accesses per
   word, so a bank takes 5,120 ``core_clk`` cycles (43.6 us) and the other
   macros 2,560 cycles (21.8 us).
3. Shift the register with bit 0 at 0. The captured value holds done and
   fail for every macro, and the Update-DR ends the run.
4. The run passes when all 17 done bits are 1 and every fail bit is 0.

The BIST simulation of run S's final netlists, with the kit's SRAM models,
read IDCODE 0x52B5_0001, found the slot map and lane memories done at its
32.7 us poll and all 17 macros done without a fail at its 52.5 us poll. A
second run with a read bit of the slot map stuck at 1 gave the same done
bits and fail bit 8 alone. BIST overwrites every macro, and a test or core reset during a run
leaves them undefined (Rebanding switch interface, section 5.1). Software
must reload everything afterwards (section 7.3).

7 Software
==========

7.1 Addresses
-------------

The byte addresses used in the sequences below are listed in the following
table. ``L`` is the lane, ``b`` the beam, ``c`` the carrier, ``p`` the map
page, ``s`` the word in a page and ``w`` the memory word.

================== ===================================
Register           Address
================== ===================================
ID                 0x0000, reads 0x52B5_0001
MAPSTAT            0x0004
MAPCOMMIT          0x0008
GAIN b             0x0010 + 4 b
MAP p, s           0x1000 + 64 p + 4 s
CTRL               0x8000 + 0x2000 L
STATUS             0x8004 + 0x2000 L
COMMIT             0x8008 + 0x2000 L
CARCFG c           0x8040 + 0x2000 L + 8 c
CARFRQ c           0x8044 + 0x2000 L + 8 c
COEF w, half h     0x9000 + 0x2000 L + 8 w + 4 h
SINE w             0x9800 + 0x2000 L + 4 w
================== ===================================

In MAPSTAT, bits [3:0] are the committed page, bit 4 its valid bit, bits
[11:8] the active page, bit 12 its valid bit, bit 16 commit pending, bit 17
page state known, bit 18 core domain in reset and bit 19 BIST active. Every
refused access ends with ERROR and changes nothing.

7.2 Start-up
------------

After the resets, software brings the block up in this order:

1. Poll MAPSTAT until bit 17 is 1 and bits 18 and 19 are 0.
2. With every lane still disabled, write each lane's 256 coefficient words
   (half 0, then half 1, which writes the word) and its 256 sine words.
   These memories refuse access while their lane is enabled.
3. Write each lane's carriers (CARCFG, CARFRQ), then write COMMIT. The copy
   stays armed (STATUS bit 3) until the lane's first frame start after it is
   enabled, so the first frame already uses the new table. An ERROR on
   COMMIT means that two carriers share a slot or that a first slot lies
   above its last.
4. Write GAIN for any beam that needs a gain other than 256.
5. Set CTRL bit 0 of each lane. A lane is framed at the next frame sync on
   its beam.
6. Write a map page and then its number to MAPCOMMIT. Poll MAPSTAT until bit
   17 is 1, bit 16 is 0 and the active page is valid and equal to the
   committed one. The output beams carry zero until then.

7.3 Changes in service and after resets
---------------------------------------

A new map is written to a page that is neither committed nor active, then
committed and polled as in step 6, and it applies from an output frame start.
A new carrier table is written to the shadow registers and committed, and the
next change waits until STATUS bit 3 has cleared. To reload one lane's
memories, software clears its CTRL bit 0, reloads them and sets the bit
again. The lane's frames are discarded meanwhile, map bytes that
name it output zero, and the other beams run on.

After BIST, every memory has been overwritten, the lanes are disabled and no
page is committed, so software repeats steps 1 to 6 in full. After a core
reset alone the three kinds of memory are kept, but the lanes, carrier tables
and gains are reset and no page is committed, so software repeats steps 3
to 6 and may commit a page that it wrote before. After a fabric reset alone
the core runs on, and software waits for MAPSTAT bit 17 before any MAP write
or MAPCOMMIT.

8 Release 1.2 (ECO 1)
=====================

Release 1.2 is release 1.1 with ECO 1 on the top: SATSTAT at 0x0020, one
sticky saturation bit per output beam (interface specification, section
3.6). The lane and its views are release 1.1's. At commit e8e02f9,
``make eco1-handoff`` builds the ECO top's views, the same kinds as in
section 1.2, into ``build/handoff_eco1``. From release 2.0 on SATSTAT is
part of the RTL and the ECO's targets are no longer in the sources. In run T (release record, section 2) they compare
with release 1.1's top views as given in the following table.

============================== ============================================
View                           Against release 1.1
============================== ============================================
LEF, pin order, committed SDC  equal byte for byte: outline, pins and their
                               order do not change
SDC, flat, per mode            the same port budgets; each names another
                               register clock pin as its reference
Database, GDS, netlist         changed: 1,685 cells added and 80 removed,
                               no cell of release 1.1 moved
Liberty, SPEF                  changed with the netlist and routing
============================== ============================================

The top's scan chains 16 and 17 grow from 684 to 687 and 689 flops with the
eight new flops; chains 18 and 19 keep 685 and 174, and the lanes' chains
are unchanged. Supply taps, outline and clock ports are release 1.1's. In
run T the ECO top's worst setup slack at the slow corner is +0.184 ns
(``core_clk``, beam 2's flag), against +0.702 ns in release 1.1; its worst
hold is +0.052 ns (+0.055 ns), and its static drop 0.906% (0.904%).
