# ============================================================================
# diodes.tcl                     Antenna diodes beside block and macro pins
# ============================================================================

# Abstracts carry no antenna areas of the metal and gates inside a hardened
# block or an SRAM, and the kit's SRAM wire alone takes up to 41% of the
# limit, so check_antennas passes nets that break the rule in the GDS. A
# diode beside the pin joins the net on the lowest metal, wherever the rest
# of it runs. Each target is a {net x y} triple, the diode's place beside a
# pin or gate. A repair that buffers a net leaves its diode on one side, so
# the targets are read again after each repair and a diode is added where
# none of the net's diodes lies within reach.
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_reach  [ord::microns_to_dbu 40.0]
set ::diode_index  0

proc diode_present {net x y} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getMaster] ne $::diode_master} {
      continue
    }
    lassign [$inst getLocation] diode_x diode_y
    if {abs($diode_x - $x) + abs($diode_y - $y) <= $::diode_reach} {
      return 1
    }
  }
  return 0
}

proc diode_add {block net x y} {
  while {[$block findInst "pin_diode_$::diode_index"] ne "NULL"} {
    incr ::diode_index
  }
  set inst [odb::dbInst_create $block $::diode_master "pin_diode_$::diode_index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

proc diode_wanted {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Signal inputs of the SRAMs, in the first row past the halo on the pin edge.
# Their clock nets are of type CLOCK and get none.
proc diode_macro_targets {block pattern halo} {
  set targets {}
  set height [$::diode_master getHeight]
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || ![diode_wanted $net]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        continue
      }
      if {$pin_y > $middle} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - $height}]
      }
      lappend targets [list $net $pin_x $y]
    }
  }
  return $targets
}

# Input ports but the clocks, in the core next to the pin
proc diode_port_targets {block} {
  set targets {}
  set core [$block getCoreArea]
  set width  [$::diode_master getWidth]
  set height [$::diode_master getHeight]
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || ![diode_wanted $net]} {
      continue
    }
    set box [$term getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - $width, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, ([$box yMin] + [$box yMax]) / 2))}]
    lappend targets [list $net $x $y]
  }
  return $targets
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

proc diode_fill {block targets} {
  set count 0
  foreach target $targets {
    lassign $target net x y
    if {![diode_present $net $x $y]} {
      diode_add $block $net $x $y
      incr count
    }
  }
  return $count
}
