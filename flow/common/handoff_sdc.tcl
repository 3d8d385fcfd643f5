# ============================================================================
# handoff_sdc.tcl                Flat constraints of one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DATABASE)
set level  $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set mode   $::env(HANDOFF_MODE)

# The parasitics go in ahead of the constraints, because the port budgets
# take their reference pin from the routed clock arrivals.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $folder/${level}_$corner.spef
}

# The views flags are cleared, so that every port keeps its driver and its
# budget counts from the mean clock arrival, as in sign-off.
unset -nocomplain ::env(LANE_VIEWS) ::env(TOP_VIEWS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set sdc $folder/${level}_$mode.sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  utl::error FLW 991 "No constraints written to $sdc."
}
report_worst_slack -max
report_worst_slack -min
