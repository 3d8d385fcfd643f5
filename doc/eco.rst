.. ==========================================================================
.. eco.rst                       Functional ECOs on the released top
.. ==========================================================================

=====================================
Rebanding switch functional ECOs
=====================================

A functional ECO changes the released top without a respin. The released
RTL, bench and flow scripts stay as they are, so that make rebuilds the
release database exactly. The change is a patch that make applies to a
copy of the sources under ``build/``, and a scripted flow stage that brings
the patched logic into the release's routed top.

This is the record of ECO 1 as released in release 1.2 (commit e8e02f9,
build run T). From release 2.0 on, its change is part of the RTL, the
reference model, the top bench and the bench's cases, and the patch, the
stage and its sign-off configuration are no longer in the sources. They
stand, and build, at commit e8e02f9. The ordering fix of the stage, commit
1b79a7b, was checked by run U on the ECO stage alone.

1 ECO 1: output saturation flag
===============================

1.1 Function
------------

SATSTAT (byte address 0x0020, core domain) holds one sticky bit per output
beam in bits [3:0]. Bit ``b`` is set when beam ``b`` produces a valid output
sample whose I or Q part is clamped by ``sat10`` (section 3.5 of the
interface specification), that is, when the rounded value lies above 511 or
below -512. A rounded value of exactly 511 or -512 does not set it.
Software clears a bit by writing 1 to it, and a write of 0 leaves it.
Where a saturation and a clear of the same bit meet in one cycle, the bit
stays set. A core reset clears the register. Reads return the four bits and
zero above them. Transfers follow section 3.1 and resets section 5.1 of
the interface specification, as for GAIN.

1.2 RTL change
--------------

The patch touched four top modules.

=================== ===========================================================
Module              Change
=================== ===========================================================
rbs_beam_output     A flag register beside ``out_i`` and ``out_q``, loaded on
                    exactly their load condition (``product_valid`` and not
                    ``bist_mode``) with the clamp of the I or Q part, and an
                    assertion that the flag implies ``out_valid``
rbs_config_master   SATSTAT register (word 8), set by the four flags, cleared
                    by a write of 1, set winning over clear, read through the
                    existing answer mux, and one assertion per beam that a
                    set is never lost
rbs_ahb_slave       Word 8 accepted as a core register, read and write
rbs_top             Four flag wires from the beam outputs to the
                    configuration master
=================== ===========================================================

The reference model and its vector generator take the same register, so
that the top bench's cases carry the expected SATSTAT values. Release 1.1's
benches and model tests used 0x0020 as an unmapped address. The patch moved
those probes to 0x0024, which stays unmapped.

1.3 ECO stage
-------------

The stage starts from release 1.1's final top database and leaves the
lanes, their views and their sign-off untouched.

1. Synthesize the patched RTL with the top's own synthesis script.
2. Compare the patched netlist with the release's synthesized netlist,
   register by register, and list the registers that are new or whose
   next-state function changed.
3. Copy each listed register's fan-in cone, up to registers, ports, macro
   and lane pins, from the patched netlist into the routed database under
   new names. Register and port names match between the two netlists,
   gate and net names do not.
4. Reconnect the changed registers' D pins to their new cones, and remove
   every gate left without a load.
5. Remove the filler cells, and place each new cell in free sites next to
   the cells it connects to, with every start cell held in place.
6. Give each new flop a scan flop of the release's type, stitched into the
   nearest chain of its clock, and a clock leaf with room for it, or a
   leaf buffer of its own.
7. Give each new gate that a lane output drives an antenna diode, by the
   rule of the top's own diode step, since the lane's abstract carries no
   antenna areas and no later check sees such a gate.
8. Repair slew, load and timing on the global routes, with start cells
   held as they are so that only new cells are sized or buffered, and
   buffer slow drivers on near-critical new paths as the top's global-route
   stage does. The copied cones include the read-back path into the
   crossing's response register, whose extracted timing has read worse
   than its estimate before.
9. Route the changed nets incrementally, run the antenna rounds, fill and
   stream the GDS. Incremental detailed routing has stopped on this top
   before (DRT-1010 on kept wires at macro pins, DRT-1231), so the stage
   fails on a routing error and never hands on the unpatched database.

The ECO has its own sign-off configuration with the top's locked limits
and a frozen table whose start is release 1.1's final top database.
