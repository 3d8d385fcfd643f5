# ============================================================================
# lane_outputs.tcl               A top buffer at each far-driving lane output
# ============================================================================

# The lane's timing view gives each output's delay and slew into a lumped
# load, but a top wire is a resistance as well, and the longer it runs from
# the pin to its first top cell, the further the view's figures at the far
# end lie from flat timing's, which drives the same wire from the lane's own
# output buffer. On run P the difference grew with that length: at most
# 2.8 ps where every top load lay within 50 um of the pin (193 outputs),
# and up to 10.7 ps at 460 um (lane 0's cfg_rdata[16], where the lane's
# sg13g2_buf_1 drove 0.19 pF with a 1.2 ns slew).
#
# lane_outputs_buffer, run ahead of the placement stage's repair, puts a
# buffer just outside the lane edge at each output pin that has a top load
# further than lane_outputs_reach from it, and gives it all of the pin's
# loads. The repair then buffers the long wire after it. lane_outputs_check,
# run at the end of the global-route stage, fails the stage where a lane
# output still has a top load beyond that reach, diodes aside.

set ::lane_outputs_reach  50.0
set ::lane_outputs_cell   sg13g2_buf_4
set ::lane_outputs_offset 5.0

# Top loads of a lane output pin and their distances from it (um), as
# {name distance} pairs. Antenna diodes are not loads.
proc lane_outputs_loads {block lane iterm} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set loads {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $lane || ![$load isInputSignal]} continue
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
    lassign [$load getAvgXY] found x y
    if {!$found} {
      lassign [$inst getLocation] x y
    }
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    lappend loads [list "[$inst getName]/[[$load getMTerm] getName]" $distance]
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
    lappend loads [list [$bterm getName] $distance]
  }
  return $loads
}

# Every signal output pin of every lane, as {lane iterm} pairs
proc lane_outputs_pins {block} {
  set pins {}
  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "rbs_lane"} continue
    foreach iterm [$lane getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
      lappend pins [list $lane $iterm]
    }
  }
  return $pins
}

proc lane_outputs_far {loads} {
  set far 0.0
  foreach load $loads {
    set far [expr {max($far, [lindex $load 1])}]
  }
  return $far
}

proc lane_outputs_buffer {block} {
  set master [[ord::get_db] findMaster $::lane_outputs_cell]
  if {$master eq "NULL"} {
    utl::error FLW 960 "lane_outputs: no master $::lane_outputs_cell."
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set pins 0
  foreach pair [lane_outputs_pins $block] {
    lassign $pair lane iterm
    incr pins
    set loads [lane_outputs_loads $block $lane $iterm]
    if {![llength $loads] || [lane_outputs_far $loads] <= $::lane_outputs_reach} continue

    # Just outside the edge that holds the pin, on the pin's x
    set box [$lane getBBox]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y > $middle} {
      set y [expr {[$box yMax] + $::lane_outputs_offset * $dbu}]
    } else {
      set y [expr {[$box yMin] - $::lane_outputs_offset * $dbu - [$master getHeight]}]
    }
    set x [expr {$pin_x - [$master getWidth] / 2}]
    set sta_pin [sta::find_pin "[$lane getName]/[[$iterm getMTerm] getName]"]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      utl::error FLW 965 "lane_outputs: the timer has no pin [$lane getName]/[[$iterm getMTerm] getName]."
    }
    insert_buffer -buffer_cell $::lane_outputs_cell -net [get_nets -of_objects $sta_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name lane_out_$count -net_name lane_out_net_$count
    incr count
  }
  utl::info FLW 961 "$count of $pins lane outputs get a buffer at the pin: a top load lay beyond $::lane_outputs_reach um."
  return $count
}

proc lane_outputs_check {block} {
  set far_pins 0
  set worst 0.0
  foreach pair [lane_outputs_pins $block] {
    lassign $pair lane iterm
    set loads [lane_outputs_loads $block $lane $iterm]
    set far [lane_outputs_far $loads]
    set worst [expr {max($worst, $far)}]
    if {$far > $::lane_outputs_reach} {
      incr far_pins
      foreach load $loads {
        if {[lindex $load 1] > $::lane_outputs_reach} {
          utl::warn FLW 962 "[$lane getName]/[[$iterm getMTerm] getName] drives [lindex $load 0] [format %.1f [lindex $load 1]] um away."
        }
      }
    }
  }
  utl::info FLW 963 "Lane outputs: the furthest top load lies [format %.1f $worst] um from its pin."
  if {$far_pins} {
    utl::error FLW 964 "$far_pins lane outputs have a top load beyond $::lane_outputs_reach um of the pin."
  }
}
