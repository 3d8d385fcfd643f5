# ============================================================================
# geometry.tcl                   Outline, pins and supply landings of a block
# ============================================================================

foreach name {GEOMETRY_ODB GEOMETRY_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "geometry: $name is not set"
    exit 1
  }
}
if {![file readable $::env(GEOMETRY_ODB)]} {
  puts "geometry: no layout at $::env(GEOMETRY_ODB)"
  exit 1
}

read_db $::env(GEOMETRY_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# One line an object, tab separated, in um: die, pin, inst and strap
set stream [open $::env(GEOMETRY_FILE) w]
set die [$block getDieArea]
puts $stream [join [list die {*}[microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] \t]

# Ports
foreach bterm [$block getBTerms] {
  set use [string tolower [$bterm getSigType]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream [join [list pin [$bterm getName] $use [[$box getTechLayer] getName] \
        {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
    }
  }
}

# Macros, and the supply pin shapes (straps) of hardened blocks
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $stream [join [list inst [plain [$inst getName]] [$master getName] [$inst getOrient] \
    {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  incr blocks
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      puts $stream [join [list strap [plain [$inst getName]] [$net getName] [$layer getName] \
        {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]] \t]
    }
  }
}
close $stream
puts "geometry: [$block getName], $blocks hardened blocks, written to $::env(GEOMETRY_FILE)"
