# ============================================================================
# diode_targets.tcl              Antenna diodes of the top
# ============================================================================

# The lane abstract carries no antenna areas, so the router's antenna check
# cannot see the lane driver that only a higher metal joins to a top gate.
# Each top gate that a lane output drives gets a diode beside it. A lane
# input needs none outside the edge, because the lane has its own diode
# beside each input pin, and 320 more diodes in the rows above the lanes
# crowd the routes into the channels. Each input port and each SRAM input
# gets one beside its pin, as in the lane.
source $::env(COMMON_FLOW)/diodes.tcl

proc top_diode_targets {block} {
  set targets [diode_port_targets $block]
  lappend targets {*}[diode_macro_targets $block RM_IHPSG13_* [ord::microns_to_dbu $::env(MACRO_HALO)]]

  foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "rbs_lane"} {
      continue
    }
    foreach iterm [$lane getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || ![diode_wanted $net]} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {$gate eq $lane || ![$load isInputSignal] || [[$gate getMaster] isBlock] \
            || [$gate getMaster] eq $::diode_master} {
          continue
        }
        lassign [$gate getLocation] x y
        lappend targets [list $net $x $y]
      }
    }
  }
  return $targets
}

# The diodes go on free sites beside their pins with every other cell held,
# so that only the diodes' own nets are routed again. A clock net rerouted
# through the crowded mouth of a lane channel can go round the whole lane.
proc top_diodes_place {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set count [diode_fill $block [top_diode_targets $block]]
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $count
}
