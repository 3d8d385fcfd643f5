# ============================================================================
# cts_pre.tcl                    Take the SRAM clock pins off the tree
# ============================================================================

# The tree builder would put the banks and the slot map on a short branch of
# their own, clocked far ahead of the registers that take their read data.
# Their core_clk pins are detached here and hung on the finished tree in
# cts_post.tcl. The lanes stay on the tree, which allows for their own
# insertion delay from their Liberty views.
set block [ord::get_db_block]
set root  [[$block findBTerm core_clk] getNet]

set ::top_macro_clock_pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend ::top_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "[llength $::top_macro_clock_pins] SRAM clock pins are taken off core_clk."

# The tree builder moves each clock gate to the centre of its sinks' box
# before it builds the gate's own tree, unless the gate is fixed. The
# configuration's held clock has sinks on both sides of a bank pair, so the
# centre fell inside a bank, and legalization put the gate 526 um south of
# the tree root that the builder then placed north of it. The gate's
# weakest-drive cell drove 0.246 pF around the bank: 1.3 ns of gate delay
# and 1.55 ns of slew at the slow corner, which the tree did not balance
# (setup -0.63 ns from the held registers after routing). Each clock gate
# therefore keeps the place that global placement gave it, beside its
# enable logic, and the builder starts the gate's tree from there. The
# gates are released again in cts_post.tcl.
set ::top_fixed_gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend ::top_fixed_gates $inst
  }
}
utl::info FLW 958 "[llength $::top_fixed_gates] clock gates keep their placed location through the tree step."
