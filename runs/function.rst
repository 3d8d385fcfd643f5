.. ==========================================================================
.. function.rst                  Benches, coverage and mutants
.. ==========================================================================

=================================
Function checks
=================================

Both levels were judged with
``signoff run signoff/<level>.toml --only lock,design,bench,coverage,mutants``
(``make function``) on commit d9ee3df. The lane bench has nine runs and the
top bench twelve, each compared sample by sample with the reference model.

1 Results
=========

The tool's summary lines for the top are given below.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 40 s
   OPEN  mutants      1 of 2 items passed, 211 s
           fail all: 76.667 % (at least 85), 23 of 30 caught

The figures of both levels are given in the following table.

================================ =============== ===============
Figure                           Lane            Top
================================ =============== ===============
``latency_cycles``               8               --
``latency_spread_cycles``        0               --
``samples_per_cycle``            1.0             1.0
Lines covered                    99.5%           98.0%
Branches covered                 99.3%           95.2%
Mutants caught, all              29 of 30        23 of 30
Mutants caught, control          17 of 20        19 of 20
Simulation time, all runs        0.16 s          2.3 s
================================ =============== ===============

2 Mutant survivors
==================

The first mutant run of the top caught 17 of 30. Most survivors sat in the
lanes, which the top bench had driven with one carrier layout and one gain
per beam, and in registers whose reset the bench never looked at. A twelfth
top run (``carriers``) was added: one beam runs alone while the others are
unframed, every lane's memories are read back over the bus, every lane
reaches saturation both ways and has unowned slots, and every gain bit takes
both values. The fabric reset run now lands ``hresetn`` inside an ERROR
response. The lane's commit run refuses one-slot overlaps of every carrier
pair and accepts a disabled carrier that overlaps all others. The top then
caught 23 of 30, and the lane 30 of 30. After the lane's configuration
request was registered (commit 67ec514) the lane's draw moved, and one new
survivor accepted a commit only when each later carrier lay above the
earlier one in slot order. The commit run now also commits a table in
falling slot order, which must be accepted, and the lane catches 30 of 30
again. Its three control survivors are a shortened March on the coefficient
memory, hidden because the lane's done is the AND of two engines of equal
length, and a memory enable held on, which adds only reads that no output
uses.

The top's draw has since moved with later RTL changes. The same command on
commit cdd376d caught 23 of 30 over all modules and 17 of 20 in control
logic. Its ten survivors are listed in the following table.

===== ======= ======================================================= ======================
No.   Draw    Mutant                                                  Outcome
===== ======= ======================================================= ======================
6     all     bank 0 March engine, fail stuck at 0                    needs a faulty memory
10    all     lane 3 tag valid register without reset                 not seen at a port
11    all     lane 0 coefficient high-half gate, clock inverted       equivalent
18    all     fabric BIST synchronizer, first stage without reset     joint reset only
22    all     lane 2 BIST fail, done term inverted                    needs a faulty memory
27    all     lane 0 coefficient BIST write enable stuck at 1         needs a faulty memory
29    all     crossing reset, ``hresetn`` term stuck at 1             joint reset only
96    control lane 3 ``out_valid``, BIST term stuck at 1              not seen at a port
98    control lane 3 ``in_ready``, ``frame_go`` term stuck at 1       caught by bubbles
108   control configuration master, CORESTAT write error stuck at 0   not seen at a port
===== ======= ======================================================= ======================

Survivor 98 keeps lane 3's ``in_ready`` high at a frame start whatever
``frame_go`` says, and no run had filled a lane's bank pair. The bubbles run
now ends with a phase in which lane 0 stops 100 samples into a frame, which
holds back the output frame of its group while lane 3 fills both of its
banks. Beam 3 must then stay not ready at its third frame start until lane
0's frame is complete, and be ready within 32 cycles of the next output
frame start. The other beams must stay ready, and exactly three output
frames must follow. The mutant takes the frame start into an unread bank, and
the run fails.

Survivors 6, 22 and 27 act only on a miscompare in a BIST read, which the
kit's fault-free SRAM models never give. A probe run outside the bench set
stuck-at cells in bank 0 and in the coefficient memories of lanes 0 and 2
through the design hierarchy. BIST reported exactly those macros (fail
0x00A01), and each of the three mutants lost one of the bits. The sign-off
does not let the bench reach inside the design, so the probe is not part of
the bench, and the fault path of BIST stays unchecked until a memory model
with an injectable fault is available.

Survivor 10 removes the reset of lane 3's tag valid register. The disabled
lane clears it at the first ``core_clk`` edge in reset, and the reset
synchronizer holds the lane for two more edges, so no output sees it.
Survivor 96 lets lane 3's ``out_valid`` stay high in the first cycle of BIST.
That sample goes to a bank that BIST owns, and the frame controller flushes
every frame at BIST start. Survivor 108 would accept a CORESTAT write in the
configuration master, but the AHB slave refuses such a write before it
crosses to the core. Survivor 11 moves the load of the coefficient high-half
register from the rising edge that ends the write strobe to the falling edge
inside it. The held write data changes only on rising edges, so the macro is
written with the same word.

Survivors 18 and 29 act only while the core and fabric domains are in reset
together. Both let the fabric side see the TAP's BIST level a cycle or more
earlier after the release, so the slave refuses slot map accesses sooner.
The specification gives no latency for that refusal or for MAPSTAT bit 19,
so no check can ask for the later refusal. Note that a second probe run
showed the design taking a slot map read in the first ``hclk`` cycle after
such a joint reset, and reading MAPSTAT bit 19 as 0 in the next access,
while the TAP held BIST active. The specification does not say whether a
core reset suspends BIST, which this case needs.

The figures before and after the new phase are given in the following
table. Both come from
``signoff run signoff/rbs_top.toml --only lock,design,bench,coverage,mutants``.

================================ =============== ===============
Figure                           Before          After
================================ =============== ===============
Mutants caught, all              23 of 30        23 of 30
Mutants caught, control          17 of 20        18 of 20
Lines covered                    97.5%           97.5%
Branches covered                 94.7%           94.7%
================================ =============== ===============

The item for all modules stays in ``signoff/pending``.

3 Not checked
=============

Gate-level simulation, equivalence and every layout check were not part of
this run.
