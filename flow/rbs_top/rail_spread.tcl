# ============================================================================
# rail_spread.tcl                Strong drivers off the clock buffers' rails
# ============================================================================

# The top's rails reach the grid only under the TopMetal1 straps, 100 um
# apart for each net, so a rail carries what its cells draw over up to
# 50 um. Clock buffers switch every cycle and draw the most current of the
# top's cells. On run O four clock buffers (two sg13g2_buf_16 of each
# clock tree) and two long-wire sg13g2_buf_8 shared 32 um of one VSS rail.
# In the IR solver's network five of those cells read the same voltage,
# the rail between them carried under 0.1 uA, and 0.165 mA entered at one
# pin finger of a clock buffer, 0.26 um wide: 79.4% of the LEF limit at
# 1.25 times the workload current, where the rail itself read 46.9%.
# With the two long-wire buffers one row away, the same solver put that
# finger under 59%.
#
# Where two or more clock buffers lie within rail_spread_gap um of each
# other on one rail, each strong driver that is not a clock buffer and
# sits on that stretch (within rail_spread_margin um) is moved to the
# nearest free sites in a row, at most rail_spread_rows rows away, that
# touches no rail of a stretch it sat on. A move is at most
# rail_spread_reach um along the row, so the wires it drives change
# little; the caller routes the nets again and times the result.

set ::rail_spread_gap    5.0
set ::rail_spread_margin 1.0
set ::rail_spread_reach  30.0
set ::rail_spread_rows   3

proc rail_spread_is_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Strong drivers: buffers and inverters of drive 8 and up
proc rail_spread_is_strong {inst} {
  return [regexp {^sg13g2_(buf|inv)_(8|16)$} [[$inst getMaster] getName]]
}

# The rail y of each supply net that a row cell touches: {VSS y VDD y}
proc rail_spread_rails {inst} {
  set box [$inst getBBox]
  set low  [$box yMin]
  set high [$box yMax]
  if {[$inst getOrient] in {R0 MY}} {
    return [list VSS $low VDD $high]
  }
  return [list VSS $high VDD $low]
}

# Occupancy of the rows: for each row y, the x spans of the instances on it
proc rail_spread_occupy {name y x0 x1} {
  upvar #0 rail_spread_busy busy
  lappend busy($y) [list $x0 $x1 $name]
}

proc rail_spread_free {name y x0 x1} {
  upvar #0 rail_spread_busy busy
  if {![info exists busy($y)]} { return 1 }
  foreach span $busy($y) {
    lassign $span u0 u1 other
    if {$other ne $name && $u0 < $x1 && $u1 > $x0} { return 0 }
  }
  return 1
}

# Returns the list of moves made, each {name from_x from_y to_x to_y}
proc rail_spread {block} {
  global rail_spread_gap rail_spread_margin rail_spread_reach rail_spread_rows
  set dbu  [$block getDbUnitsPerMicron]
  set gap  [expr {round($rail_spread_gap * $dbu)}]
  set edge [expr {round($rail_spread_margin * $dbu)}]
  set far  [expr {round($rail_spread_reach * $dbu)}]

  # Rows by origin y
  array set row_orient {}
  array set row_spans {}
  set row_ys {}
  set site_width 0
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set row_orient($y) [$row getOrient]
    set row_box [$row getBBox]
    lappend row_spans($y) [list [$row_box xMin] [$row_box xMax]]
    lappend row_ys $y
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  set row_ys [lsort -integer -unique $row_ys]

  # Sites are taken by instances, by the halos of macros and by placement
  # blockages, as the legalizer takes them
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend taken [list [$inst getName] $x0 $y0 $x1 $y1]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  global rail_spread_busy
  array unset rail_spread_busy
  foreach item $taken {
    lassign $item name x0 y0 x1 y1
    foreach y $row_ys {
      if {$y0 < $y + $row_height && $y1 > $y} {
        rail_spread_occupy $name $y $x0 $x1
      }
    }
  }

  # Clock buffers and strong drivers by rail
  array set clocks {}
  array set strong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set is_clock [rail_spread_is_clock $inst]
    if {!$is_clock && ![rail_spread_is_strong $inst]} continue
    set box [$inst getBBox]
    foreach {net y} [rail_spread_rails $inst] {
      if {$is_clock} {
        lappend clocks($net,$y) [list [$box xMin] [$box xMax] $inst]
      } else {
        lappend strong($net,$y) [list [$box xMin] [$box xMax] $inst]
      }
    }
  }

  # Stretches of rail that two or more clock buffers share
  set movers [dict create]
  foreach key [array names clocks] {
    set spans [lsort -integer -index 0 $clocks($key)]
    set groups {}
    set group {}
    foreach span $spans {
      if {[llength $group] && [lindex $span 0] - $high > $gap} {
        lappend groups $group
        set group {}
      }
      if {![llength $group]} { set high [lindex $span 1] }
      lappend group $span
      if {[lindex $span 1] > $high} { set high [lindex $span 1] }
    }
    if {[llength $group]} { lappend groups $group }
    foreach group $groups {
      if {[llength $group] < 2} continue
      set low  [tcl::mathfunc::min {*}[lmap span $group {lindex $span 0}]]
      set high [tcl::mathfunc::max {*}[lmap span $group {lindex $span 1}]]
      if {![info exists strong($key)]} continue
      foreach span $strong($key) {
        lassign $span x0 x1 inst
        if {$x1 < $low - $edge || $x0 > $high + $edge} continue
        lassign [split $key ,] net y
        dict lappend movers [$inst getName] [list $net $y $low $high]
      }
    }
  }

  # Each mover goes to the nearest free sites in a row that touches neither
  # rail of any stretch it sat on
  set moves {}
  dict for {name stretches} $movers {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set hot {}
    foreach stretch $stretches { lappend hot [lindex $stretch 1] }
    set best ""
    foreach row_y $row_ys {
      if {abs($row_y - $y0) > $rail_spread_rows * $height} continue
      if {$row_y in $hot || $row_y + $height in $hot} continue
      for {set step 0} {$step * $site_width <= $far} {incr step} {
        foreach x [list [expr {$x0 + $step * $site_width}] [expr {$x0 - $step * $site_width}]] {
          set cost [expr {abs($x - $x0) + abs($row_y - $y0)}]
          if {$best ne "" && $cost >= [lindex $best 0]} continue
          set in_row 0
          foreach span $row_spans($row_y) {
            if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { set in_row 1 }
          }
          if {!$in_row} continue
          if {[rail_spread_free $name $row_y $x [expr {$x + $width}]]} {
            set best [list $cost $x $row_y]
          }
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 971 "No free sites within $rail_spread_reach um for $name off its clock buffers' rail; it stays."
      continue
    }
    lassign $best -> x y
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    rail_spread_occupy $name $y $x [expr {$x + $width}]
    lappend moves [list $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                     [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    utl::info FLW 972 [format "%s moved from (%.2f, %.2f) to (%.2f, %.2f) um, off the rail of its clock buffers." \
                         $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                         [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $moves
}
