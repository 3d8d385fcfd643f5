# ============================================================================
# pin_order.tcl                  Pin order of a routed block
# ============================================================================

# Writes one line a pin, edge by edge: south and north from west to east,
# west and east from south to north, with the pin's layer and centre in um.
# Supply straps and taps come last, as supply.
read_db $::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set rows {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$port getSigType] in {POWER GROUND}} {
        lappend rows [list supply 5 $x [$port getName] $layer $x $y]
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend rows [list south 0 $x [$port getName] $layer $x $y]
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend rows [list north 1 $x [$port getName] $layer $x $y]
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend rows [list west 2 $y [$port getName] $layer $x $y]
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend rows [list east 3 $y [$port getName] $layer $x $y]
      } else {
        lappend rows [list inside 4 $x [$port getName] $layer $x $y]
      }
    }
  }
}

set stream [open $::env(PIN_ORDER_FILE) w]
puts $stream [format "# %-6s %-5s %-28s %-10s %12s %12s" edge order pin layer x y]
set index 0
set last ""
foreach row [lsort -index 1 -integer [lsort -index 2 -integer $rows]] {
  lassign $row edge rank key name layer x y
  if {$edge ne $last} {
    set index 0
    set last $edge
  }
  incr index
  puts $stream [format "  %-6s %5d %-28s %-10s %12.3f %12.3f" $edge $index $name $layer \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $stream
