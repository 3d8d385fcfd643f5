# ============================================================================
# eco.tcl                        Repair on the routed, extracted top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The extraction is nominal, and capacitance is scaled to sign-off's 1.12
# at the slow corner and 0.88 at the fast one. Each adjust_rc scales the
# extracted values, not the last adjusted ones.
proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/6_0_eco_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(RESULTS_DIR)/6_0_eco_fast.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_$corner.spef
  }
}

proc report_state {label} {
  puts "----- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

extract_routed
report_state "before the repair"

# A database that meets every bar is left as it is. Fanout misses leave
# antenna diodes out (fanout.tcl).
source $::env(TOP_FLOW)/fanout.tcl

proc misses {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [fanout_misses]]
}
set before [misses]
lassign $before setup_slack hold_slack slew_misses load_misses fanout_misses
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $slew_misses + $load_misses + $fanout_misses == 0} {
  utl::info FLW 983 "Nothing to repair."
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
set cells_before [instance_state $block]

# Nets that the repair creates have no extracted parasitics, and were taken
# as ideal wires: on run J the repair then reached +0.279 ns on paths that
# read -1.9 ns once routed. The repair therefore works on the global
# routes, whose wire RC is fitted to the extraction.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Pins whose nets the repair split get their diodes again
source $::env(TOP_FLOW)/diode_targets.tcl
set diodes [diode_fill $block [top_diode_targets $block]]
utl::info FLW 976 "$diodes antenna diodes are added on nets that the repair split."

# Only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Read back from the database, the router takes some access jogs at macro
# pins for non-orthogonal wires (DRT-1010), so every signal wire is laid
# again on the global routes, which the repair has brought up to date.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 980 "$destroyed signal nets are routed again after the repair."

global_connect
global_route -end_incremental

# Long nets laid again can break the antenna rule where the first routing
# had not. Diodes and jumpers go in on the global routes first, as in the
# routing stage, so that fewer rounds follow detailed routing.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
# Each round's diodes move other long nets, so the rounds here may run to
# twice the routing stage's limit.
set rounds 0
while {[check_antennas] && $rounds < 2 * $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

if {![design_is_routed]} {
  utl::error FLW 981 "The repaired top has unrouted nets."
}
set report [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
  utl::error FLW 982 "The repaired top has $violations routing violations."
}

# A violation left here is judged by sign-off's antenna check
if {[check_antennas]} {
  utl::warn FLW 984 "The repaired top has antenna violations."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed
report_state "after the repair"

# The repaired database replaces the routed one only if it is better on
# every count and no worse on any
set after [misses]
set better 0
set worse 0
foreach was [lrange $before 0 1] now [lrange $after 0 1] {
  if {$now < min($was, 0.0)} { incr worse }
  if {$was < 0.0 && $now > $was} { incr better }
}
foreach was [lrange $before 2 end] now [lrange $after 2 end] {
  if {$now > $was} { incr worse }
  if {$now < $was} { incr better }
}
if {$worse || !$better} {
  utl::warn FLW 985 "The repair is not kept: before $before, after $after."
  exit
}
utl::info FLW 986 "The repair is kept: before $before, after $after."
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
