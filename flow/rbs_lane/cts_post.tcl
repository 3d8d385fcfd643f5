# ============================================================================
# cts_post.tcl                  Macro clocks, port budgets and repair
# ============================================================================

source $::env(CLOCK_REPORT_TCL)

# ----------------------------------------------------------------------------
# Clock pin buffer
# ----------------------------------------------------------------------------

# The tree builder drives its root buffers straight from the port, and run
# N's lane had 77 fF and about 0.39 kOhm of wire between the pin and the
# root buffers. A timing view can give that pin only one lumped capacitance,
# while flat timing sees the resistive wire's effective load, so the lanes'
# clock arrived up to 9 ps later through the views at the fast corner. A
# buffer at the pin makes the pin one buffer input, and the wire lies inside
# the latency that the views carry.
set block [ord::get_db_block]
set clock_bterm [$block findBTerm core_clk]
set port_net [$clock_bterm getNet]
set pin_box [$clock_bterm getBBox]
set pin_buffer_master [[ord::get_db] findMaster $::env(LANE_CLOCK_PIN_BUFFER)]
if {$pin_buffer_master eq "NULL"} {
  utl::error FLW 945 "No master $::env(LANE_CLOCK_PIN_BUFFER) for the clock pin buffer."
}
set pin_buffer [odb::dbInst_create $block $pin_buffer_master clkbuf_pin_core_clk]
set tree_net [odb::dbNet_create $block clknet_pin_core_clk]
$tree_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $tree_net
}
foreach mterm [$pin_buffer_master getMTerms] {
  switch -- [$mterm getSigType] {
    SIGNAL {
      if {[$mterm getIoType] eq "INPUT"} {
        [$pin_buffer findITerm [$mterm getName]] connect $port_net
      } else {
        [$pin_buffer findITerm [$mterm getName]] connect $tree_net
      }
    }
  }
}
# Just inside the pin's edge, for the legalizer to put on the nearest row
set die [$block getDieArea]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set inset [ord::microns_to_dbu 8.0]
set buffer_x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $pin_x))}]
set buffer_y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $pin_y))}]
$pin_buffer setLocation $buffer_x $buffer_y
$pin_buffer setPlacementStatus PLACED
global_connect
detailed_placement
set location [$pin_buffer getLocation]
utl::info FLW 946 [format "Clock pin buffer %s at (%.1f, %.1f) um drives %d loads." \
  $::env(LANE_CLOCK_PIN_BUFFER) [ord::dbu_to_microns [lindex $location 0]] \
  [ord::dbu_to_microns [lindex $location 1]] [expr {[llength [$tree_net getITerms]] - 1}]]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------

# Nets of the ungated tree, reached from the root through buffers only.
# The root net itself is no candidate, since a port has no arrival to rank.
proc lane_tree_nets {root} {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc lane_net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] [$iterm getAvgXY]]
    }
  }
  return {}
}

proc lane_net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each macro is clocked from a tree net whose source comes close to
# MACRO_CLOCK_TARGET ns ahead of the mean of its read registers, among nets
# with room for its clock pins under the fanout limit of 8. A near net is
# preferred, at 1 ps per um of distance. A candidate is kept only if the
# measured arrival falls inside the inner part of the window.
set block  [ord::get_db_block]
set root   [[$block findBTerm core_clk] getNet]
set tree   [lane_tree_nets $root]
set target $::env(MACRO_CLOCK_TARGET)
lassign $::env(MACRO_CLOCK_WINDOW) window_min window_max
set inner_min [expr {$window_min + 0.1}]
set inner_max [expr {$window_max - 0.1}]

set by_macro {}
foreach entry $::lane_macro_clock_pins {
  dict lappend by_macro [lindex $entry 0] [lindex $entry 1]
}

dict for {macro_name pins} $by_macro {
  set macro [$block findInst $macro_name]
  set readers [clock_read_registers $macro]
  if {![llength $readers]} {
    utl::error FLW 941 "$macro_name has no read register."
  }
  lassign [clock_stats [lmap pin $readers {clock_arrival $pin}]] reg_first reg_mean reg_last
  set wanted [expr {$reg_mean - $target}]
  set pin_xy [[$macro findITerm [lindex $pins 0]] getAvgXY]
  lassign [lrange $pin_xy 1 2] pin_x pin_y

  set ranked {}
  foreach net $tree {
    if {[lane_net_loads $net] + [llength $pins] > 8} {
      continue
    }
    set found [lane_net_source $net]
    if {![llength $found]} {
      continue
    }
    lassign $found source source_xy
    lassign [lrange $source_xy end-1 end] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set estimate [expr {[clock_arrival $source] + 0.0002 * $distance}]
    set score [expr {abs($estimate - $wanted) + 0.001 * $distance}]
    lappend ranked [list $score $net $distance]
  }

  set placed 0
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 19] {
    lassign $candidate miss net distance
    foreach pin $pins {
      [$macro findITerm $pin] connect $net
    }
    estimate_parasitics -placement
    set early [expr {$reg_mean - [clock_arrival [get_pins $macro_name/[lindex $pins 0]]]}]
    if {$early >= $inner_min && $early <= $inner_max} {
      utl::info FLW 942 [format "%s is clocked from %s, %.0f um away, %.3f ns ahead of its %d read registers." \
        $macro_name [$net getName] $distance $early [llength $readers]]
      set placed 1
      break
    }
    foreach pin $pins {
      [$macro findITerm $pin] disconnect
    }
  }
  if {!$placed} {
    utl::error FLW 943 "No tree net clocks $macro_name within its window."
  }
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

set failures [clock_report core_clk $window_min $window_max]
if {$failures} {
  utl::error FLW 944 "$failures clock arrival checks fail after repair."
}
report_worst_slack -max
report_worst_slack -min
report_tns
