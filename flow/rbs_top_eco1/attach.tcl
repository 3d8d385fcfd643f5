# ============================================================================
# attach.tcl                     Clock, reset and scan for new flops
# ============================================================================

set ::attach_fanout 8

proc inst_xy {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?e?df} [[$inst getMaster] getName]]
}

# Distance in dbu from a point to the nearest load of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [inst_xy [$iterm getInst]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Nets below a root through repeaters and inverters, each with its parity
proc tree_nets {root} {
  set found [dict create [$root getName] 0]
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set inverter [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
      if {![is_repeater $inst] && !$inverter} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $found [$next getName]]} {
          continue
        }
        set next_parity [expr {$parity ^ $inverter}]
        dict set found [$next getName] $next_parity
        lappend queue [list $next $next_parity]
      }
    }
  }
  return $found
}

# The database net of a traced source: a port, or a cell's output pin
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind name pin
  if {$kind eq "port"} {
    return [[$block findBTerm $pin] getNet]
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 1120 "Source $name of a new flop is not in the database."
  }
  return [[$inst findITerm $pin] getNet]
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Leaves of a clock are the nets below its root, through buffers only, that
# reach register clock pins. A new flop takes the nearest leaf with room
# under the fanout limit, within 500 um, so that the released tree keeps
# its buffers. Where none is near enough, it gets a leaf buffer on the net
# that drives the nearest leaf's buffer, so that its insertion delay stays
# that of its neighbours.
set ::attach_leaf_reach 500.0
set ::attach_leaf_buffer sg13g2_buf_16

proc clock_leaves {root} {
  set leaves {}
  set block [ord::get_db_block]
  dict for {name parity} [tree_nets $root] {
    set net [$block findNet $name]
    if {$parity} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc attach_clock {flop source} {
  set block [ord::get_db_block]
  lassign [inst_xy $flop] x y
  set reach [ord::microns_to_dbu $::attach_leaf_reach]
  set nearest ""
  set chosen ""
  foreach leaf [clock_leaves [source_net $source]] {
    set distance [net_distance $leaf $x $y]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
    if {[net_loads $leaf] < $::attach_fanout && $distance <= $reach
        && ($chosen eq "" || $distance < [lindex $chosen 0])} {
      set chosen [list $distance $leaf]
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1121 "[$flop getName] has no clock leaf."
  }
  if {$chosen ne ""} {
    attach [$flop findITerm CLK] [lindex $chosen 1]
    return [list leaf [[lindex $chosen 1] getName] [ord::dbu_to_microns [lindex $chosen 0]]]
  }

  # Leaf buffer of its own, beside the flop
  set leaf   [lindex $nearest 1]
  set parent [[[net_driver $leaf] getInst] findITerm A]
  set parent [$parent getNet]
  if {[net_loads $parent] >= $::attach_fanout} {
    utl::error FLW 1122 "The net above leaf [$leaf getName] has no room for a leaf buffer of [$flop getName]."
  }
  set name   [$flop getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::attach_leaf_buffer] eco1_clkbuf_[incr ::attach_buffers]]
  set net    [odb::dbNet_create $block eco1_clknet_$::attach_buffers]
  $net setSigType CLOCK
  attach [$buffer findITerm A] $parent
  attach [$buffer findITerm X] $net
  attach [$flop findITerm CLK] $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  return [list buffer [$buffer getName] [$parent getName]]
}
set ::attach_buffers 0

# ----------------------------------------------------------------------------
# Reset and scan enable
# ----------------------------------------------------------------------------

# The flop takes the nearest net of the signal's buffer tree, with the
# parity that the patched netlist gives it, that a neighbouring flop takes
# on the same pin and that has room. Failing that, it gets a buffer of its
# own on the nearest net with room.
proc attach_tree {flop pin root wanted} {
  set block [ord::get_db_block]
  lassign [inst_xy $flop] x y
  set chosen ""
  set roomy ""
  dict for {name parity} [tree_nets $root] {
    if {$parity != $wanted} {
      continue
    }
    set net [$block findNet $name]
    if {[net_loads $net] >= $::attach_fanout} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance eq ""} {
      continue
    }
    set same_pin 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin && [is_flop [$iterm getInst]]} {
        set same_pin 1
      }
    }
    if {$same_pin && ($chosen eq "" || $distance < [lindex $chosen 0])} {
      set chosen [list $distance $net]
    }
    if {$roomy eq "" || $distance < [lindex $roomy 0]} {
      set roomy [list $distance $net]
    }
  }
  set near [ord::microns_to_dbu 100.0]
  if {$chosen ne "" && [lindex $chosen 0] <= $near} {
    attach [$flop findITerm $pin] [lindex $chosen 1]
    return [list net [[lindex $chosen 1] getName] [ord::dbu_to_microns [lindex $chosen 0]]]
  }
  if {$roomy eq ""} {
    utl::error FLW 1123 "No net of [$root getName] has room for [$flop getName]/$pin."
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco1_buf_[incr ::attach_buffers]]
  set net    [odb::dbNet_create $block eco1_net_$::attach_buffers]
  attach [$buffer findITerm A] [lindex $roomy 1]
  attach [$buffer findITerm X] $net
  attach [$flop findITerm $pin] $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_insts $buffer
  return [list buffer [$buffer getName] [[lindex $roomy 1] getName]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops of each top chain in order, traced from its scan input over SCD and
# Q, through repeaters
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set seen [dict create]
  while {1} {
    set next ""
    set queue [list $net]
    while {[llength $queue] && $next eq ""} {
      set here [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$here getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $inst
          break
        }
        if {[is_repeater $inst]} {
          lappend queue [[net_driver_of $inst] getNet]
        }
      }
    }
    if {$next eq "" || [dict exists $seen [$next getName]]} {
      break
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

# The new flop goes in ahead of the nearest flop of the nearest chain of its
# clock, so that a chain's last flop, which must be no synchronizer stage,
# stays last.
proc attach_scan {flop chains} {
  lassign [inst_xy $flop] x y
  set best ""
  foreach {index flops} $chains {
    foreach member $flops {
      lassign [inst_xy $member] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $index $member]
      }
    }
  }
  lassign $best distance index member
  set scan_in [[$member findITerm SCD] getNet]
  attach [$flop findITerm SCD] $scan_in

  # The start flop takes the new flop's output through a delay cell beside
  # it. Its scan input pin stays alone on a short net, which repair must
  # leave as it is, and the cell holds the shift path's hold margin.
  set block [ord::get_db_block]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] eco1_scan_delay_[incr ::attach_delays]]
  set net   [odb::dbNet_create $block eco1_scan_net_$::attach_delays]
  attach [$delay findITerm A] [[$flop findITerm Q] getNet]
  attach [$delay findITerm X] $net
  attach [$member findITerm SCD] $net
  lassign [$member getLocation] mx my
  $delay setLocation $mx $my
  $delay setPlacementStatus PLACED
  lappend ::new_insts $delay
  return [list $index [$member getName] [ord::dbu_to_microns $distance]]
}
set ::attach_delays 0
