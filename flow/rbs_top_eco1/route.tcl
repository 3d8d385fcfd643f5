# ============================================================================
# route.tcl                      Repair and incremental routing of the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_1_insert.odb eco1.sdc
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW)/weak_drivers.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

set new_names [dict create]
foreach name [read_lines $::env(ECO1_BUILD)/new_cells.txt] {
  dict set new_names $name 1
}

proc is_new {inst} {
  return [dict exists $::new_names [$inst getName]]
}

proc legalize {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Instances that repair adds are new cells too.
proc note_new_cells {block} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      dict set ::new_names [$inst getName] 1
    }
  }
}

# ----------------------------------------------------------------------------
# Antenna diodes at lane outputs
# ----------------------------------------------------------------------------

# The lane abstract carries no antenna areas, so a new gate that a lane
# output drives gets a diode beside it, as in the top's own diode step.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach name [dict keys $new_names] {
  set gate [$block findInst $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "rbs_lane"} {
        set diode [odb::dbInst_create $block $diode_master eco1_lane_diode_$diodes]
        lassign [$gate getLocation] x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set new_names [$diode getName] 1
        incr diodes
      }
    }
  }
}
global_connect
legalize $block
utl::info FLW 1131 "$diodes antenna diodes beside new gates that lane outputs drive."

# ----------------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------------

# The global router leaves nets that have wires alone, so only the nets
# that lost theirs get global routes, with the top's own layers and
# capacities. Repair reads the global routes' parasitics. On the first
# build it read the placement estimate, which passed the copied read-back
# cone at +0.102 ns, and sign-off then found -0.998 ns into
# u_crossing.response_read_data[0]: drive-1 gates on 205 to 277 fF of
# routed wire. The global-route estimate counts no wire on the nets that
# kept theirs, which are all held, so start paths read a little fast here.
proc signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc net_signatures {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set found [$net getName] [signature $net]
    }
  }
  return $found
}

set changed_nets [read_lines $::env(ECO1_BUILD)/touched_nets.txt]
foreach diode [lsearch -all -inline [dict keys $new_names] eco1_lane_diode_*] {
  lappend changed_nets [[[[$block findInst $diode] findITerm A] getNet] getName]
}
source $::env(FASTROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion_insert.rpt
# ----------------------------------------------------------------------------
# Start cells held
# ----------------------------------------------------------------------------

# Start cells and the nets among them are dont_touch once the global
# routes exist (the router leaves dont_touch nets out), so that repair sizes
# and buffers only the new cells and the nets that reach them.
set held 0
foreach inst [$block getInsts] {
  if {![is_new $inst]} {
    $inst setDoNotTouch 1
    incr held
  }
}
# A net with a start cell's input pin on it is held too, since repair may
# not move that pin (RSZ-3006).
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set fresh 0
  set start_load 0
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      set fresh 1
    } elseif {[$iterm isInputSignal]} {
      set start_load 1
    }
  }
  if {!$fresh || $start_load} {
    $net setDoNotTouch 1
  }
}
utl::info FLW 1130 "$held start cells are held."

set before_repair [net_signatures $block]

proc report_state {label} {
  puts "----- $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

estimate_parasitics -global_routing
report_state "after insertion"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

# Slow drivers on near-critical paths get a buffer, as in the top's
# global-route stage, but only where the driver is a new cell.
# The incremental router is given no report file: given one, it wrote its
# congestion report to a file named "global_route -start_incremental" in
# the project root.
global_route -start_incremental
set buffered 0
dict for {name driver} [weak_drivers_find] {
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![is_new [$iterm getInst]] || [[$iterm getNet] isDoNotTouch]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell $::weak_drivers_cell -net [get_nets -of_objects $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco1_weak_driver_$buffered -net_name eco1_weak_driver_net_$buffered
  incr buffered
}
utl::info FLW 1132 "$buffered slow new drivers on near-critical paths get a buffer."
note_new_cells $block
legalize $block
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
note_new_cells $block
legalize $block
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
report_state "after repair"
# Fanout is counted without antenna diodes, as sign-off counts it.
proc fanout_misses {} {
  with_output_to_variable text { report_check_types -max_fanout -violators }
  set misses 0
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)} $text] {
    set loads 0
    foreach load [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin]] -filter "direction == input"] {
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr misses
    }
  }
  return $misses
}
# Slew and load are judged on the nets that repair may change. A held net
# that detailed routing lays again reads its global route here, which can
# run far around the congested lane edge: g_beam[0].u_beam.high_i[21] read
# 0.725 pF, and its routed wire passed sign-off.
proc free_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  set misses 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {![$net isDoNotTouch]} {
      incr misses
    }
  }
  return $misses
}
lassign [list [free_misses] [fanout_misses]] slew_or_cap fanout
utl::info FLW 1133 "Global-route estimate: $slew_or_cap slew or load and $fanout fanout violations on nets that repair may change."
set slew $slew_or_cap
set cap 0
proc release_held {block} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

if {$slew + $cap + $fanout > 0} {
  release_held $block
  write_db $::env(RESULTS_DIR)/eco1_2_repair.odb
  utl::error FLW 1134 "The global-route estimate has slew, load or fanout violations; detailed routing is not started."
}
release_held $block
write_db $::env(RESULTS_DIR)/eco1_2_repair.odb

# The estimate counts no wire on the start nets, so its slack on start
# paths means little, and they cannot be repaired here. Detailed routing
# starts only if every new path, into a listed register, a new flop or a
# scan input after a new flop, meets the floors: -0.1 ns setup and 0 ns
# hold. The deepest new path, the clamp flag behind a released adder,
# stayed at -0.070 ns here after repair; sign-off's extraction judges it.
source $::env(ECO1_BUILD)/cones.tcl
set endpoints {}
foreach endpoint $eco1_endpoints {
  lappend endpoints "[lindex $endpoint 1]/[lindex $endpoint 2]"
}
foreach line [read_lines $::env(ECO1_BUILD)/insert.txt] {
  if {[lindex $line 0] eq "flop"} {
    lappend endpoints "[lindex $line 1]/SCD" "[string map {\\ {}} [lindex $line end-1]]/SCD"
  }
}
set worst_setup 1e9
set worst_hold  1e9
foreach name $endpoints {
  set pin [get_pins $name]
  set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
  set worst_hold  [expr {min($worst_hold, [get_property $pin slack_min])}]
}
utl::info FLW 1141 [format "New paths on the global-route estimate: worst setup %.3f ns, worst hold %.3f ns, at %d endpoints." \
  $worst_setup $worst_hold [llength $endpoints]]
if {$worst_setup < -0.1 || $worst_hold < 0.0} {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_pins $endpoints] -group_path_count 8 -format end
    report_checks -path_delay $side -to [get_pins $endpoints] -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  utl::error FLW 1142 "New paths miss timing on the global-route estimate; detailed routing is not started."
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Every net whose pins changed, in insertion or repair, is routed again.
set after_repair [net_signatures $block]
dict for {name pins} $after_repair {
  if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne $pins} {
    lappend changed_nets $name
  }
}
set destroyed 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 1135 "[llength [lsort -unique $changed_nets]] nets changed; $destroyed routed wires removed."

global_connect

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco1_route_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
detailed_route {*}$route_args

# The stage must never hand on a database that is not cleanly routed
# (DRT-1010 and DRT-1231 have stopped incremental routing on this top).
proc routing_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
set violations [routing_violations $drc_report]
if {$violations > 0} {
  utl::error FLW 1138 "The ECO database has $violations routing violations ($drc_report)."
}
write_db $::env(RESULTS_DIR)/eco1_3_routed.odb
