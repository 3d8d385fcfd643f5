# ============================================================================
# pdn_post.tcl                   Lane strap joins and supply tap pins
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]

proc net_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Rings inside the die
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] eq "RING" && ([$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax])} {
        utl::error FLW 977 "A $net_name ring on [[$box getTechLayer] getName] reaches past the die."
      }
    }
  }
}

# ----------------------------------------------------------------------------
# TopMetal1 straps across the lanes
# ----------------------------------------------------------------------------

# pdngen stops the core straps short of each lane. Every lane supply strap is
# covered here by a top strap of exactly its own width, joined to the core
# strap segments above and below it, so the top grid carries the current down
# the lane and the lane's own run starts at its pins. The lane abstract must
# leave TopMetal1 unobstructed over its pin straps, or these straps read as
# shorts against the obstruction.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rbs_lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    set core_straps [net_boxes $net $tm1]
    set joins [odb::dbSWire_create $net ROUTED]
    foreach shape [$iterm getGeometries] {
      lassign $shape layer pin
      if {$layer eq $tm1} {
        set x0 [$pin xMin]
        set x1 [$pin xMax]
        set y0 [$pin yMin]
        set y1 [$pin yMax]
        set below {}
        set above {}
        foreach strap $core_straps {
          if {[$strap xMin] > $x1 || [$strap xMax] < $x0} {
            continue
          }
          if {[$strap yMax] <= [$pin yMin]} {
            lappend below [$strap yMax]
          }
          if {[$strap yMin] >= [$pin yMax]} {
            lappend above [$strap yMin]
          }
        }
        if {[llength $below] > 0} {
          set y0 [tcl::mathfunc::max {*}$below]
        }
        if {[llength $above] > 0} {
          set y1 [tcl::mathfunc::min {*}$above]
        }
        odb::dbSBox_create $joins $tm1 $x0 $y0 $x1 $y1 STRIPE
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail enters at five taps: three on the north edge at one sixth, one
# half and five sixths of the width, on the rail's nearest TopMetal1 strap,
# and one on each of the east and west edges on the rail's TopMetal2 strap
# nearest to 150 um below the north corners. At a tap the strap is carried
# past both rings to the die edge, and that stub is the pin, so the inner
# rail is reached under or over the outer ring. These are the only supply
# pins.
set core      [$block getCoreArea]
set north_x   [list [expr {[$die dx] / 6}] [expr {[$die dx] / 2}] [expr {5 * [$die dx] / 6}]]
set side_y    [expr {[$die yMax] - round(150.0 * $dbu)}]
set overlap   [expr {round(2.0 * $dbu)}]

proc nearest_box {value boxes axis} {
  set best ""
  foreach box $boxes {
    if {$axis eq "x"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$best eq "" || abs($centre - $value) < $distance} {
      set best $box
      set distance [expr {abs($centre - $value)}]
    }
  }
  return $best
}

proc add_tap {term wire layer x0 y0 x1 y1} {
  odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "tap %-3s %-9s %9.3f %9.3f" [[$term getNet] getName] [$layer getName] \
    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

foreach net_name {VDD VSS} {
  set net  [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT

  # TopMetal1 straps that reach the north ring, TopMetal2 straps across the core
  set columns {}
  foreach box [net_boxes $net $tm1] {
    if {[$box xMin] > [$core xMin] && [$box xMax] < [$core xMax] && [$box yMax] >= [$core yMax]} {
      lappend columns $box
    }
  }
  set rows {}
  foreach box [net_boxes $net $tm2] {
    if {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax] \
        && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
      lappend rows $box
    }
  }

  foreach x $north_x {
    set strap [nearest_box $x $columns x]
    add_tap $term $wire $tm1 [$strap xMin] [expr {[$strap yMax] - $overlap}] [$strap xMax] [$die yMax]
  }

  set strap [nearest_box $side_y $rows y]
  add_tap $term $wire $tm2 [$die xMin] [$strap yMin] [expr {[$strap xMin] + $overlap}] [$strap yMax]
  add_tap $term $wire $tm2 [expr {[$strap xMax] - $overlap}] [$strap yMin] [$die xMax] [$strap yMax]
}
