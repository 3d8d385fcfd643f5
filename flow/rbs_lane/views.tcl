# ============================================================================
# views.tcl                     Lane abstract and timing view
# ============================================================================

# One corner a session, named by CORNERS. The routed database is timed with
# the flow's extraction and the committed constraints alone, since the
# flow's own copy drives the clock port.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_FLOW)/abstract.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::env(LANE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name rbs_lane_$corner -cell_name rbs_lane \
  $::env(VIEWS_DIR)/rbs_lane_$corner.lib
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The top runs its TopMetal1 straps exactly over the lane's pin straps, and
# the lane has no other TopMetal1 shape. The obstruction that the writer
# draws over the whole of an occupied layer is therefore taken off
# TopMetal1, or the top's straps would lie inside it.
if {$corner eq "typ"} {
  set lef $::env(VIEWS_DIR)/rbs_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set stream [open $lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  regsub -all {\n\s*LAYER TopMetal1 ;\n(\s*RECT[^\n]*\n)+} $obstructions "\n" obstructions

  set stream [open $lef w]
  puts -nonewline $stream "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $stream
  open_pin_access $lef
}
