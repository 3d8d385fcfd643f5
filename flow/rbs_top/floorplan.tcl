# ============================================================================
# floorplan.tcl                  Lane, bank and slot map placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# The numbers in an instance name, such as 2 and 1 in g_lane[2].u_banks.g_bank[1]
proc name_indices {inst} {
  return [regexp -all -inline {[0-9]+} [$inst getName]]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] \
    [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-44s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set lanes {}
set banks {}
set maps  {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] {
    rbs_lane                        { lappend lanes $inst }
    RM_IHPSG13_2P_512x32_c2_bm_bist { lappend banks $inst }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend maps $inst }
  }
}
if {[llength $lanes] != 4 || [llength $banks] != 8 || [llength $maps] != 1} {
  utl::error FLW 930 "The top needs 4 lanes, 8 banks and 1 slot map, and has\
    [llength $lanes], [llength $banks] and [llength $maps]."
}

set lane_width  [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set bank_width  [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set map_width   [microns [[[lindex $maps 0] getMaster] getWidth]]
set map_height  [microns [[[lindex $maps 0] getMaster] getHeight]]

set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# ----------------------------------------------------------------------------
# Rows of the floorplan, south to north
# ----------------------------------------------------------------------------

# Port band, lanes, crossbar corridor, lower bank, upper bank, north strip.
# Macro origins sit on the 0.48 um tracks of Metal1, Metal3 and Metal5 in y.
set port_band $::env(TOP_PORT_BAND)
set corridor  $::env(TOP_CORRIDOR)
set bank_gap  $::env(TOP_BANK_GAP)

set lane_y      [on_track [expr {$core_south + $port_band}] 0.48]
set bank_low_y  [on_track [expr {$lane_y + $lane_height + $corridor}] 0.48]
set bank_high_y [on_track [expr {$bank_low_y + $bank_height + $bank_gap}] 0.48]
set map_y       [on_track [expr {$core_north - $map_height - 0.24}] 0.48]

# ----------------------------------------------------------------------------
# Lane row
# ----------------------------------------------------------------------------

# The lane pitch of 1,100 um is 11 TopMetal1 strap pitches, so one top grid
# lies on the supply straps of every lane. The row, with the equal channel
# east of lane 3, is centred in the core, which puts lane 0 at x = 40 um.
set lane_pitch 1100.0
set lane_x0 [on_track [expr {($core_west + $core_east - 4 * $lane_pitch) / 2.0}] 1.0]
if {$lane_pitch - $lane_width > 30.0 + 0.001} {
  utl::error FLW 931 "A lane of $lane_width um leaves channels over 30 um."
}

foreach inst $lanes {
  set lane [lindex [name_indices $inst] 0]
  place_fixed $inst [expr {$lane_x0 + $lane * $lane_pitch}] $lane_y R0
}

# ----------------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------------

# Banks 2L and 2L+1 stand centred over lane L, back to back. The lower one
# faces south onto the corridor and the upper one, mirrored, faces north
# onto the north strip. Pins that faced a shared channel between the two
# could leave it only at its ends, since a bank blocks Metal1 to Metal4, and
# global routing overflowed there.
foreach inst $banks {
  lassign [name_indices $inst] lane side
  set x [on_track [expr {$lane_x0 + $lane * $lane_pitch + ($lane_width - $bank_width) / 2.0}] 0.42]
  if {$side == 0} {
    place_fixed $inst $x $bank_low_y R0
  } else {
    place_fixed $inst $x $bank_high_y MX
  }
}

# ----------------------------------------------------------------------------
# Slot map
# ----------------------------------------------------------------------------

# Centred against the north edge, with its pins facing south onto the strip
# that holds its read stages, the AHB slave, the TAP and the BIST engines.
set map_x [on_track [expr {($core_west + $core_east - $map_width) / 2.0}] 0.42]
place_fixed [lindex $maps 0] $map_x $map_y R0


# ----------------------------------------------------------------------------
# Bank read registers
# ----------------------------------------------------------------------------

# A bank leaves about 1.2 ns after its clock-to-output, so its read
# registers, and the BIST engine's registers on the same pins, must sit
# against its pin edge. Left alone, the placer pulls them towards the four
# beams that they feed. Each bank gets an inclusive region 30 um deep along
# its pin edge, which repair buffers may share.
set pin_strip 30.0
foreach inst $banks {
  lassign [name_indices $inst] lane side
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  if {[$inst getOrient] eq "MX"} {
    set y0 [microns [$box yMax]]
    set y1 [expr {$y0 + $pin_strip}]
  } else {
    set y1 [microns [$box yMin]]
    set y0 [expr {$y1 - $pin_strip}]
  }
  set region [odb::dbRegion_create $block bank_pins_${lane}_$side]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region bank_registers_${lane}_$side]
  set prefix "g_lane\[$lane\].u_banks.g_bank\[$side\]"
  set members 0
  foreach cell [$block getInsts] {
    set name [string map {\\ {}} [$cell getName]]
    if {[string first "$prefix.read_register" $name] == 0 || [string first "$prefix.u_march.read_data" $name] == 0
        || [string first "$prefix.u_read_gate" $name] == 0} {
      $group addInst $cell
      incr members
    }
  }
  puts [format "region bank_pins_%d_%d %9.3f %9.3f %9.3f %9.3f holds %d cells" $lane $side $x0 $y0 $x1 $y1 $members]
}
