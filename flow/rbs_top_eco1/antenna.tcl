# ============================================================================
# antenna.tcl                    Antenna rounds and fill of the ECO
# ============================================================================

# The rounds run in a session of their own: in the routing session the
# antenna repair crashed in dbInst::getBBox (signal 11), on instances that
# timing repair had removed after the global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_3_routed.odb eco1.sdc

set drc_report $::env(REPORTS_DIR)/eco1_antenna_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]

# Rerouted long nets can break the antenna rule again, as in the release's
# own rounds. repair_antennas crashed on this database in dbInst::getBBox
# (signal 11), in the routing session and in a fresh one, so each violating
# pin gets a diode beside its cell as in the top's own diode step, and the
# net is routed again.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set report_file $::env(REPORTS_DIR)/eco1_antennas.rpt

proc antenna_pins {report_file} {
  check_antennas -report_file $report_file -verbose
  set pins {}
  set file [open $report_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match *VIOLATED* $line]} {
      lappend pins [list $net $pin]
    }
  }
  close $file
  return [lsort -unique $pins]
}

proc legalize_diodes {block diodes} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set rounds 0
set diode_count 0
while {[llength [set violations [antenna_pins $report_file]]] && $rounds < 2 * $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  global_route -start_incremental
  set diodes {}
  set nets {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 1140 "Antenna violation on $pin_name of $net_name names nothing in the database."
    }
    set diode [odb::dbInst_create $block $diode_master eco1_antenna_diode_$diode_count]
    incr diode_count
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes [$diode getName]
    lappend nets $net
  }
  global_connect
  legalize_diodes $block $diodes
  global_route -end_incremental -allow_congestion
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
  incr rounds
  utl::info FLW 1136 "Antenna round $rounds: [llength $diodes] diodes on [llength [lsort -unique $nets]] nets."
}

# The stage must never hand on a database that is not cleanly routed.
if {![design_is_routed]} {
  utl::error FLW 1137 "The ECO database has unrouted nets."
}
if {$rounds > 0} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  if {$violations > 0} {
    utl::error FLW 1138 "The ECO database has $violations routing violations ($drc_report)."
  }
}
if {[llength [antenna_pins $report_file]]} {
  utl::warn FLW 1139 "The ECO database has antenna violations ($report_file)."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/eco1_4_filled.odb
