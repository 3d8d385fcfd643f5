# ============================================================================
# views.tcl                     Lane abstract and timing view
# ============================================================================

# One corner a session, named by CORNERS, because with several corners
# loaded every view gets the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(COMMON_FLOW)/abstract.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Sign-off extracts with the flow's rules and scales every capacitance by
# 1.12 at its slow corner and by 0.88 at its fast one. The flow's extraction
# is scaled the same way, so that the view and flat timing of the top see
# the same wires.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set stream [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $stream]
close $stream
if {![regexp {\*C_UNIT\s+(\S+)\s+(\S+)} $text unit_line unit_value unit_name]} {
  error "views.tcl: no C_UNIT in 6_final.spef"
}
set text [string map [list $unit_line "*C_UNIT [expr {$unit_value * $scale}] $unit_name"] $text]
set stream [file tempfile spef /tmp/rbs_lane_$corner.spef]
puts -nonewline $stream $text
close $stream
unset text
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The views branch of the constraints leaves the ports undriven and counts
# every port from the clock edge, because the arcs below are measured over
# a range of slews and loads. The top adds its own uncertainty.
set ::env(LANE_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set clock_port [get_ports core_clk]
set data_ports [get_ports -filter "direction == input && name != core_clk"]
set output_ports [get_ports -filter "direction == output"]
set_input_delay 0 -clock core_clk $data_ports
if {[llength [all_registers -fall_clock core_clk]]} {
  error "views.tcl: the view has no arcs for registers on the falling edge"
}

# ----------------------------------------------------------------------------
# Skeleton
# ----------------------------------------------------------------------------

# write_timing_model gives the pins, their capacitance and the clock tree
# latency, and its arcs are replaced below. It writes each check as one
# number at a single slew and without the derates, and keeps only the
# latest path to each output, which put lane ports of run E up to 0.27 ns
# away from flat timing.
set stream [file tempfile skeleton /tmp/rbs_lane_$corner.lib]
close $stream
write_timing_model -library_name rbs_lane_$corner -cell_name rbs_lane $skeleton

# Slews at the clock and data pins (ns) and output loads (pF). The checks
# bend with the data slew through the lanes' input delay cells: on run N's
# probe lane, cfg_addr[0] met the top's configuration bus at 1.23 ns, where
# a straight line between points at 0.8 and 1.6 ns read its hold 14 ps
# harsher than the lane times it, so the data slews stand at 0.2 ns or
# closer up to 1.6 ns.
set clock_slews {0.01 0.05 0.12 0.25 0.5}
set data_slews  {0.01 0.05 0.1 0.2 0.3 0.4 0.6 0.8 1.0 1.2 1.4 1.6 2.0 2.4 3.2}
set loads       {0.001 0.01 0.025 0.05 0.1 0.2 0.4 0.8}

# ----------------------------------------------------------------------------
# Checks at the inputs
# ----------------------------------------------------------------------------

# Checks are measured with the derates in force, because the top derates
# no check arc. Each value is the worst over the paths from the pin.
set types {setup setup_rising hold hold_rising recovery recovery_rising removal removal_rising}
set checks {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    foreach port $data_ports {
      set pin [get_full_name $port]
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
            set role [$end check_role]
            if {![dict exists $types $role]} {
              set role [expr {$side eq "max" ? "setup" : "hold"}]
            }
            set value [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
            if {$side eq "min"} { set value [expr {-$value}] }
            set value [sta::time_sta_ui [expr {$value + [$end margin]}]]
            set key [list $pin [dict get $types $role] $edge $data_slew $clock_slew]
            if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
              dict set checks $key $value
            }
          }
        }
      }
    }
  }
}

# Memory BIST holds mbist_mode at 1, and the constant then blocks some
# input paths inside the lane, such as frame_go's into the in_ready
# register. Flat timing at the top propagates that constant into the lane,
# so a check whose paths all vanish with mbist_mode at 1 is written with
# the condition "!mbist_mode", which the timer reads under the top's case
# analysis. Without it the views timed frame_go in mbist while flat timing
# did not.
set mode_pin mbist_mode
set_case_analysis 1 [get_ports $mode_pin]
set_input_transition [lindex $clock_slews 0] $clock_port
set_input_transition [lindex $data_slews 0] $data_ports
set held {}
foreach port $data_ports {
  set pin [get_full_name $port]
  if {$pin eq $mode_pin} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1] {
        set role [$end check_role]
        if {![dict exists $types $role]} {
          set role [expr {$side eq "max" ? "setup" : "hold"}]
        }
        dict set held [list $pin [dict get $types $role]] 1
      }
    }
  }
}
unset_case_analysis [get_ports $mode_pin]
set conditions {}
dict for {key value} $checks {
  lassign $key pin type
  if {$pin ne $mode_pin && ![dict exists $held [list $pin $type]] && ![dict exists $conditions [list $pin $type]]} {
    dict set conditions [list $pin $type] "!$mode_pin"
    utl::info FLW 942 "The $type check of $pin is timed only with $mode_pin at 0."
  }
}

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

# Delays are measured without derates, because the top derates the arcs
# like its own cells. The timer keeps each net's reduced load until the
# parasitics are read again, so they are read after each new load.
unset_timing_derate
unset_input_delay -clock core_clk $data_ports
set delays {}
foreach load $loads {
  set_load $load $output_ports
  read_spef $spef
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $output_ports {
      set pin [get_full_name $port]
      set vertex_pin [sta::get_port_pin_error port $pin]
      foreach edge {rise fall} {
        foreach side {max min} {
          set arrival [get_property $vertex_pin arrival_${side}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
          dict set delays [list $pin $side $edge cell $clock_slew $load] $arrival
          dict set delays [list $pin $side $edge transition $clock_slew $load] \
            [get_property $vertex_pin slew_${side}_$edge]
        }
      }
    }
  }
}

file delete $spef

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

proc table {name template values rows columns} {
  set lines {}
  foreach row $rows {
    set line {}
    foreach column $columns {
      lappend line [format %.5f [dict get $values [list {*}$row $column]]]
    }
    lappend lines "\"[join $line {, }]\""
  }
  return "        $name\($template\) {\n          values([join $lines ", \\\n                 "]);\n        }\n"
}

proc input_arcs {pin} {
  global checks data_slews clock_slews conditions
  set text ""
  foreach type {setup_rising hold_rising recovery_rising removal_rising} {
    set tables ""
    foreach edge {rise fall} {
      if {![dict exists $checks [list $pin $type $edge [lindex $data_slews 0] [lindex $clock_slews 0]]]} continue
      set rows [lmap slew $data_slews { list $pin $type $edge $slew }]
      append tables [table ${edge}_constraint rbs_lane_check $checks $rows $clock_slews]
    }
    if {$tables ne ""} {
      set condition ""
      if {[dict exists $conditions [list $pin $type]]} {
        set when [dict get $conditions [list $pin $type]]
        set condition "        when : \"$when\";\n        sdf_cond : \"[string range $when 1 end] == 1'b0\";\n"
      }
      append text "      timing() {\n        related_pin : \"core_clk\";\n        timing_type : $type;\n$condition$tables      }\n"
    }
  }
  return $text
}

# Where the earliest path to an output is faster, it gets an arc of its own
# for hold. OpenSTA keeps two arcs between one pair of pins only when they
# differ, so that arc carries sdf_cond "early".
proc output_arcs {pin} {
  global delays clock_slews loads
  if {![dict exists $delays [list $pin max rise cell [lindex $clock_slews 0] [lindex $loads 0]]]} {
    return ""
  }
  set spread 0.0
  dict for {key value} $delays {
    lassign $key name side edge kind clock_slew load
    if {$name eq $pin && $side eq "max" && $kind eq "cell"} {
      set spread [expr {max($spread, $value - [dict get $delays [lreplace $key 1 1 min]])}]
    }
  }
  set text ""
  foreach side {max min} {
    if {$side eq "min" && $spread < 0.001} continue
    set condition [expr {$side eq "min" ? "        sdf_cond : \"early\";\n" : ""}]
    append text "      timing() {\n        related_pin : \"core_clk\";\n        timing_type : rising_edge;\n$condition"
    foreach edge {rise fall} {
      foreach kind {cell transition} {
        set name [expr {$kind eq "cell" ? "cell_$edge" : "${edge}_transition"}]
        set rows [lmap slew $clock_slews { list $pin $side $edge $kind $slew }]
        append text [table $name rbs_lane_delay $delays $rows $loads]
      }
    }
    append text "      }\n"
  }
  return $text
}

# The templates go ahead of the cell. In each pin, the skeleton's arcs are
# dropped, except the clock tree latency on core_clk, and the measured ones
# close the pin. An output's own wire is inside its arcs, so the pin gets
# no capacitance, which the top would add to its load.
set templates "  lu_table_template(rbs_lane_check) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1(\"[join $data_slews {, }]\");
    index_2(\"[join $clock_slews {, }]\");
  }
  lu_table_template(rbs_lane_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1(\"[join $clock_slews {, }]\");
    index_2(\"[join $loads {, }]\");
  }
"
set stream [open $skeleton]
set lines [split [read $stream] \n]
close $stream
file delete $skeleton

set liberty ""
set depth 0
set pin ""
set skip -1
foreach line $lines {
  set after [expr {$depth + [regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {[regexp {^\s*cell\s*\(} $line]} {
    append liberty $templates
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set pin_depth $depth
  } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    set pin_direction $direction
  } elseif {$pin ne "" && $pin_direction eq "output" && [regexp {^(\s*capacitance : )} $line -> head]} {
    set line "${head}0.0000;"
  } elseif {$skip < 0 && $pin ni {"" core_clk} && [regexp {^\s*timing\(\)} $line]} {
    set skip $depth
  }
  if {$skip >= 0} {
    if {$after == $skip} { set skip -1 }
    set depth $after
    continue
  }
  if {$pin ne "" && $after == $pin_depth} {
    append liberty [input_arcs $pin] [output_arcs $pin]
    set pin ""
  }
  append liberty $line \n
  set depth $after
}

set stream [open $::env(VIEWS_DIR)/rbs_lane_$corner.lib w]
puts -nonewline $stream [string trimright $liberty \n]\n
close $stream
utl::info FLW 941 "Wrote rbs_lane_$corner.lib with [dict size $checks] check and [dict size $delays] delay values."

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
