# ============================================================================
# grt_post.tcl                   Last design repair on global-route parasitics
# ============================================================================

# The global-route stage repairs slew, load and fanout first, then hold and
# antennas, and the last two undo some of the first. In the release build,
# hold buffers and antenna jumpers left two SRAM input pins over their slew
# limit (0.918 and 0.738 ns on this stage's estimate against 0.595 at slow),
# and the long-wire buffer that the repair itself had put on a lane's valid
# net drove 27 gates and their 27 diodes, which the same pass never checked.
# Sign-off found all three. So the repair runs once more here, on the
# parasitics of the final global route, and the stage's estimate must then
# be clean before detailed routing starts.
#
# Lane outputs have no fanout limit in the lane's timing view, so the
# design-wide limit of 8, as Liberty gives every standard cell, covers them.
set_max_fanout 8 [current_design]

estimate_parasitics -global_routing

# Slow drivers on near-critical paths get a buffer first (weak_drivers.tcl),
# so that the repair below sees them.
source $::env(TOP_FLOW)/weak_drivers.tcl
global_route -start_incremental
weak_drivers_buffer [ord::get_db_block]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_weak_drivers.rpt
estimate_parasitics -global_routing

# Diodes are not counted as fanout, as in sign-off. The folded design's
# first build with release 1.2's flow stopped here on one buffer with 8
# gates and the diode that the third antenna round had added.
source $::env(TOP_FLOW)/fanout.tcl

proc grt_post_violations {} {
  set slew   [sta::max_slew_violation_count]
  set cap    [sta::max_capacitance_violation_count]
  set fanout [fanout_misses]
  return [list $slew $cap $fanout]
}

lassign [grt_post_violations] slew cap fanout
utl::info FLW 980 "Before the last repair: $slew slew, $cap load and $fanout fanout violations on the global-route estimate."

global_route -start_incremental
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_repair.rpt

# Hold once more on the new global route. In run O the stage's hold repair
# ended at +0.100 ns, and after the antenna repair and the repair above one
# scan input of a configuration register on the held clock read -0.087 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last_hold.rpt

# Strong drivers come off the rails that clock buffers share, before the
# antenna repair, the last estimate and the timing gate (rail_spread.tcl).
# On run O's routed top, the current-density check read 79.4% of the LEF
# limit at a clock buffer's pin finger among them. The moves land on free
# legal sites, which check_placement below confirms. The legalizer is not
# run after them: on run O's global-route database it put every moved
# cell back on its old site. The moved cells are locked while the antenna
# repair places its diodes, and must still be where they were put at the
# end of the stage.
source $::env(TOP_FLOW)/rail_spread.tcl
set block [ord::get_db_block]
global_route -start_incremental
set moves [rail_spread $block]
utl::info FLW 973 "[llength $moves] strong drivers moved off the rails of clock buffers."
foreach move $moves {
  [$block findInst [lindex $move 0]] setPlacementStatus LOCKED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_rail_spread.rpt

# Antenna diodes go in once the repairs that buffer nets are done, since a
# buffer put in front of a pin leaves that pin's diode on the driver's side.
source $::env(TOP_FLOW)/diode_targets.tcl
global_route -start_incremental
set count [top_diodes_place $block]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
utl::info FLW 975 "$count antenna diodes are placed beside the top gates of lane outputs, input ports and SRAM pins."

# The new nets may break the antenna rule like any other, and the diodes
# that its repair adds are loads: on the first build with lane output
# buffers (lane_outputs.tcl), two diodes on the net of a long-wire buffer
# that drove 8 gates gave it a fanout of 10, and the stage stopped below.
# A round of antenna repair that leaves a slew, load or fanout violation is
# followed by one more repair of the design and another of antennas, for
# up to three rounds; the check below judges the last.
for {set round 1} {1} {incr round} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  estimate_parasitics -global_routing
  lassign [grt_post_violations] slew cap fanout
  if {$slew + $cap + $fanout == 0 || $round == 3} {
    break
  }
  utl::info FLW 983 "Antenna round $round left $slew slew, $cap load and $fanout fanout violations; the design is repaired again."
  global_route -start_incremental
  repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antenna_$round.rpt
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_last.log

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
lassign [grt_post_violations] slew cap fanout
utl::info FLW 981 "After the last repair: $slew slew, $cap load and $fanout fanout violations on the global-route estimate."
if {$slew + $cap + $fanout > 0} {
  utl::error FLW 982 "The global-route estimate still has slew, load or fanout violations after the last repair."
}

set astray 0
foreach move $moves {
  lassign $move name -> -> x y
  set inst [$block findInst $name]
  lassign [$inst getLocation] at_x at_y
  if {$at_x != round($x * [$block getDbUnitsPerMicron]) || $at_y != round($y * [$block getDbUnitsPerMicron])} {
    incr astray
  }
  $inst setPlacementStatus PLACED
}
if {$astray} {
  utl::error FLW 974 "$astray cells moved off the rails of clock buffers are no longer where they were put."
}

# Every lane output must still reach its top loads within the reach that
# the placement stage gave it (lane_outputs.tcl). The repairs and the rail
# spread above move loads too, and in the first build of the mended RTL one
# ended 50.8 um from lane 2's out_q[6], so an output whose load now lies
# beyond the reach gets its buffer at the pin here.
source $::env(TOP_FLOW)/lane_outputs.tcl
set late_outputs {}
foreach pair [lane_outputs_pins $block] {
  lassign $pair lane iterm
  if {[lane_outputs_far [lane_outputs_loads $block $lane $iterm]] > $::lane_outputs_reach} {
    lappend late_outputs $pair
  }
}
if {[llength $late_outputs]} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::lane_outputs_cell]
  global_route -start_incremental
  set count 0
  foreach pair $late_outputs {
    lassign $pair lane iterm
    set box [$lane getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + $::lane_outputs_offset * $dbu}]
    } else {
      set y [expr {[$box yMin] - $::lane_outputs_offset * $dbu - [$master getHeight]}]
    }
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set sta_pin [sta::find_pin "[$lane getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $::lane_outputs_cell -net [get_nets -of_objects $sta_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name lane_out_late_$count -net_name lane_out_late_net_$count
    incr count
  }
  set diodes [diode_fill $block [top_diode_targets $block]]
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_lane_outputs.rpt
  estimate_parasitics -global_routing
  utl::info FLW 984 "$count lane outputs whose load moved beyond $::lane_outputs_reach um get a buffer at the pin, and $diodes diodes."
}
lane_outputs_check $block

source $::env(TOP_FLOW)/grt_gate.tcl
grt_timing_gate

# The guides written by the stage came before this repair.
write_guides $::env(RESULTS_DIR)/route.guide
