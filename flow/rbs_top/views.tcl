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

set ::env(TOP_VIEWS) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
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
