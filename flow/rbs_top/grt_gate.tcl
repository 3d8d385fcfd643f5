# ============================================================================
# grt_gate.tcl                   Timing gate ahead of detailed routing
# ============================================================================

# Detailed routing starts only with timing nearly met on the global-route
# estimate: in run L the stage ended at -0.234 ns setup, which routing took
# to -0.629. sta::worst_slack_cmd returns seconds, so it is converted to
# the user's time unit before the comparison. GRT_SETUP_FLOOR and
# GRT_HOLD_FLOOR (ns) default to -0.05 and 0.0.
proc grt_timing_gate {} {
  set setup_floor [expr {[info exists ::env(GRT_SETUP_FLOOR)] ? $::env(GRT_SETUP_FLOOR) : -0.05}]
  set hold_floor  [expr {[info exists ::env(GRT_HOLD_FLOOR)] ? $::env(GRT_HOLD_FLOOR) : 0.0}]
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 983 [format "Global-route estimate: worst setup %.3f ns, worst hold %.3f ns." $setup_slack $hold_slack]
  if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
    # The failing paths go to the log and the database is kept, so that
    # the cause can be read without running the stage again.
    foreach side {max min} {
      report_checks -path_delay $side -group_path_count 8 -format end
      report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3
    }
    write_db $::env(RESULTS_DIR)/5_1_grt_failed.odb
    utl::error FLW 984 [format "The global-route estimate misses timing (floors %.3f and %.3f ns); detailed routing is not started." \
      $setup_floor $hold_floor]
  }
}
