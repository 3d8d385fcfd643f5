# ============================================================================
# antenna_diodes.tcl             Diodes on nets across the lane edges
# ============================================================================

# The lane abstract carries no antenna areas, so the router's antenna check
# cannot see the gates inside a lane that a top wire charges, nor the lane
# driver that only a higher metal joins to a top gate. Each lane input pin
# and each top gate that a lane output drives gets a diode beside it.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set halo  [ord::microns_to_dbu 5.0]
set count 0

proc add_diode {block master net x y} {
  set name "lane_diode_$::top_diode_index"
  incr ::top_diode_index
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::top_diode_index 0

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rbs_lane"} {
    continue
  }
  set box [$lane getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      continue
    }

    # Lane input: a diode just outside the edge that holds the pin
    if {[$iterm isInputSignal]} {
      if {$pin_y > $middle} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - [$diode getHeight]}]
      }
      add_diode $block $diode $net $pin_x $y
      incr count
      continue
    }

    # Lane output: a diode beside each top gate that it drives
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$gate eq $lane || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        add_diode $block $diode $net $x $y
        incr count
      }
    }
  }
}
utl::info FLW 970 "$count antenna diodes are placed on nets across the lane edges."

global_connect
detailed_placement
check_placement -verbose
