# ============================================================================
# handoff_spef.tcl               Routed parasitics at every corner
# ============================================================================

read_db $::env(HANDOFF_DATABASE)
set level  $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Sign-off scales every capacitance of the nominal extraction by 1.12 at
# its slow corner and by 0.88 at its fast one. adjust_rc takes each factor
# over the extracted values, not over the last adjustment.
foreach {corner scale} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -cc_factor $scale -gndc_factor $scale

  set spef $folder/${level}_$corner.spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    utl::error FLW 990 "No parasitics written to $spef."
  }
}
