# ============================================================================
# grt_post.tcl                   Diodes on nets split by the repairs
# ============================================================================

# A buffer that the stage's repair puts in front of a pin leaves that pin's
# diode on the driver's side, so the pins are looked at again.
set block [ord::get_db_block]
global_route -start_incremental
set count [diode_fill $block [lane_diode_targets $block]]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
utl::info FLW 972 "$count antenna diodes are added on nets that the repairs split."

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_last.log
estimate_parasitics -global_routing

# The guides written by the stage came before these diodes.
write_guides $::env(RESULTS_DIR)/route.guide
