.. ==========================================================================
.. integration.rst               Integration notes for the chip
.. ==========================================================================

======================================
Rebanding switch integration notes
======================================

1 Block
=======

The rebanding switch (``rbs_top``) is one hard block per polarization, placed
between the channelizer and the beamformer, with its eight beam ports on the
south edge. It contains four lanes (``rbs_lane``, one hardened view placed
four times), 17 SRAMs and about 86,000 instances, on one supply pair (VDD,
VSS) at 1.20 V nominal. The outline is 4,480 x 1,805 um as placed, and
the LEF gives the final one. Ports and registers are specified in the
Rebanding switch interface.

The hand-off views are listed in the following table. ``make handoff`` builds
them from the routed databases of both levels into ``build/handoff``, one
folder a level, with a checksum list. Each Liberty view is written in a
session of its own, with the clock ports undriven.

=========== ========================================== ============================
View        Content                                    Corners or modes
=========== ========================================== ============================
GDS         Routed block, with cell and SRAM layouts   n/a
            merged from the PDK
LEF         Abstract with pins, supply landings and    n/a
            routing obstructions
Liberty     Timing model of the block's ports          slow (1.08 V, 125 C),
                                                       typical (1.20 V, 25 C),
                                                       fast (1.32 V, -40 C)
Netlist     Verilog, with ``rbs_lane`` kept as a       n/a
            module
SPEF        Parasitics of the top and of the lane      n/a
SDC         Clocks, port budgets and crossing paths    ``func``, ``shift``,
                                                       ``mbist``
Pin order   Edge, order, layer and centre of every     n/a
            pin, supply straps and taps last
=========== ========================================== ============================

The SRAMs' own LEF and Liberty views come from the IHP SG13G2 kit and are not
part of the hand-off.

2 Pins
======

2.1 Pin sides
-------------

Signal pins lie on the north and south edges only, as given in the following
table. The east and west edges carry supply taps alone.

====== ======================================================== =======
Edge   Pins                                                     Count
====== ======================================================== =======
South  Beam inputs (23 per beam) and outputs (22 per beam)      180
North  AHB-Lite (97), clocks and resets (6), test and scan (45) 148
East   Supply taps                                              0
West   Supply taps                                              0
====== ======================================================== =======

2.2 South edge order
--------------------

The beam ports follow the neighbours' order from west to east, because the
channelizer and beamformer sit side by side below the block. Each input group
lies under its own lane, and each output group at the foot of the channel
east of that lane, as given in the following table (x from the block's
origin, planned).

======== ============ ==================================
Position Group        Location (um)
======== ============ ==================================
1        ``in0_*``    x = 40 to 1,110, under lane 0
2        ``out0_*``   about x = 1,125
3        ``in1_*``    x = 1,140 to 2,210, under lane 1
4        ``out1_*``   about x = 2,225
5        ``in2_*``    x = 2,240 to 3,310, under lane 2
6        ``out2_*``   about x = 3,325
7        ``in3_*``    x = 3,340 to 4,410, under lane 3
8        ``out3_*``   about x = 4,425
======== ============ ==================================

3 Supply taps
=============

Each rail enters at five taps from the chip's core ring, which are the only
supply connections of the block. Their positions are given in the
following table. North landings sit on TopMetal1 straps of their own net,
and east and west landings on TopMetal2.

===== ====== ===================== =====================
Tap   Edge   VDD landing (um)      VSS landing (um)
===== ====== ===================== =====================
N1    north  x = 765               x = 715
N2    north  x = 2,265             x = 2,215
N3    north  x = 3,765             x = 3,715
W     west   y = 1,667.5           y = 1,642.5
E     east   y = 1,667.5           y = 1,642.5
===== ====== ===================== =====================

Every landing is at least 6 um wide and takes at least a 3 x 3 array of
TopVia2 where the ring meets it, which carries 63 mA at 70% of the technology
LEF's DC limits. At 1.25 times peak-workload power each rail is expected to
carry about 195 mA in all, with up to about 50 mA at N2. These currents are planned estimates. The
block's static IR limit of 2% at that power is counted from the landings, so
the ring's own drop belongs to the chip.

4 Clocks and resets
===================

The clocks are asynchronous to each other, as given in the following table.

=============== ============= ===========================================
Port            Frequency     Use
=============== ============= ===========================================
``core_clk``    117.5 MHz     lanes, banks, crossbar, BIST engines
``hclk``        50 MHz        AHB-Lite slave, slot map write port
``jtag_tck``    25 MHz        TAP
=============== ============= ===========================================

In scan shift the tester drives ``core_clk`` and ``hclk`` at 25 MHz. Every
reset is active low, asserts asynchronously and is released inside the block
after two edges of its own clock, so the clock must run for the release. In
test mode ``test_mode`` bypasses the release synchronizers.

At power-up ``core_rst_n`` and ``hresetn`` must be asserted together and
overlap by at least four ``hclk`` cycles with both clocks running, because
the configuration crossing is cleared only while both domains are in reset.
``jtag_trst_n`` must also be asserted at power-up. After that each reset may
be asserted alone, with the outcomes given in the Rebanding switch
interface, section 5.1. ``in{b}_ready`` may rise from the third ``core_clk``
edge after ``core_rst_n`` is released, and the AHB slave takes a transfer in
the first ``hclk`` cycle after ``hresetn`` is released.

5 Port budgets
==============

The port budgets are the specification's limits. They are external delays
against the interface clock at the block pin and are listed in the following
table. The minimum external delay is 0 ns throughout.

============== ============ ========== ========== ========== ==================
Interface      Ports        Clock      Input      Output     Driver and load
============== ============ ========== ========== ========== ==================
Beam input     ``in{b}_*``  core_clk   3.4 ns     3.4 ns     sg13g2_buf_4, 20 fF
Beam output    ``out{b}_*`` core_clk   n/a        4.25 ns    sg13g2_buf_4, 50 fF
AHB-Lite       ``ahb_*``    hclk       9 ns       9 ns       sg13g2_buf_4, 30 fF
Test and scan  others       own clock  50%        50%        sg13g2_buf_4, 20 fF
============== ============ ========== ========== ========== ==================

The neighbours must meet the following:

* The channelizer launches every beam input within 3.4 ns of ``core_clk`` at
  the block pin and captures ``in{b}_ready`` within 3.4 ns, both including
  the chip's clock skew between the two blocks. It keeps the frame syncs of
  the four beams within 400 cycles of the earliest, or a late frame is
  paired with the next output frame.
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
domain, and the chains are assigned as in the following table (planned).

============ ============================= ============
Bits         Chains                        Clock
============ ============================= ============
4 L to 4 L+3 lane ``L`` (0 to 3)           core_clk
16 to 18     top, core domain              core_clk
19           top, fabric domain            hclk
============ ============================= ============

A lane chain holds about 750 flops and loads in 30 us at 25 MHz. The TAP is
not scanned.

6.2 Memory BIST
---------------

BIST is run through the TAP with the MBIST instruction (code 1000) and its
35-bit register, which captures ``{fail[16:0], done[16:0], active}``. The
macro numbers are given in the following table.

========== ==========================================
Number     Macro
========== ==========================================
0 to 7     banks, lane ``L`` has ``2 L`` and ``2 L + 1``
8          slot map
9 to 12    coefficient memory of lanes 0 to 3
13 to 16   sine memory of lanes 0 to 3
========== ==========================================

A run is made as follows:

1. Load the MBIST instruction and shift the register with bit 0 at 1. The Update-DR starts
   the run, which disables every lane and clears the map pages.
2. Wait at least 100 us in Run-Test/Idle. The longest memory takes 5,120
   ``core_clk`` cycles (44 us).
3. Shift the register with bit 0 at 0. The captured value holds done and
   fail for every macro, and the Update-DR ends the run.
4. The run passes when all 17 done bits are 1 and every fail bit is 0.

BIST overwrites every macro, and a ``jtag_trst_n`` during a run leaves them
undefined. Software must reload everything afterwards (section 7.3).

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
