# ============================================================================
# fanout.tcl                     Fanout misses without antenna diodes
# ============================================================================

# Fanout is counted from the report, since sta::max_fanout_violation_count
# crashes in the routed top (signal 11 in CheckFanouts on run K). The report
# counts antenna diodes as loads, and sign-off does not: in run M a buffer
# with 8 gates and the diode that detailed routing had added read as a miss,
# and the ECO stage rerouted the whole top for it. A driver is a miss only
# if its loads other than diodes exceed the limit.
proc fanout_misses {} {
  with_output_to_variable text { report_check_types -max_fanout -violators }
  set misses 0
  foreach {line pin limit} [regexp -all -inline -line {^(\S+)\s+(\d+)\s+\d+\s.*\(VIOLATED\)} $text] {
    set loads 0
    set net [get_nets -of_objects [sta::find_pin $pin]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $load]] name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      utl::info FLW 987 "$pin drives $loads loads besides antenna diodes, over its limit of $limit."
      incr misses
    }
  }
  return $misses
}
