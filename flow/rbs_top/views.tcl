# ============================================================================
# views.tcl                      Top abstract and timing views
# ============================================================================

# One corner a session, named by CORNERS, in mode func. The clock ports are
# left undriven, because write_timing_model would count that driver into
# every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_FLOW)/abstract.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The nominal extraction is scaled by 1.12 at slow and 0.88 at fast, as in
# sign-off and in the lane's views. It is read ahead of the constraints,
# because the port budgets take their reference from the clock arrivals.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set stream [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $stream]
close $stream
if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text unit_line unit_value unit_name]} {
  error "views.tcl: no C_UNIT in 6_final.spef"
}
set text [string map [list $unit_line "*C_UNIT [expr {$unit_value * $scale}] $unit_name"] $text]
set stream [file tempfile spef /tmp/rbs_top_$corner.spef]
puts -nonewline $stream $text
close $stream
unset text
read_spef $spef
file delete $spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set ::env(TOP_VIEWS) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name rbs_top_$corner -cell_name rbs_top \
  $::env(VIEWS_DIR)/rbs_top_$corner.lib
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The chip reaches the block's supply at its taps on TopMetal1 and
# TopMetal2, which the abstract keeps as pins.
if {$corner eq "typ"} {
  set lef $::env(VIEWS_DIR)/rbs_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  open_pin_access $lef
}
