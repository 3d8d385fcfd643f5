# ============================================================================
# pdn.tcl                        Top power grid from the supply taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set die_y1  [expr {[[$block getDieArea] yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions from the lane row
# ----------------------------------------------------------------------------

set lane_x0 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rbs_lane"} {
    set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    if {$lane_x0 eq "" || $x < $lane_x0} {
      set lane_x0 $x
    }
  }
}

# TopMetal1 VDD is centred 25 um and VSS 75 um east of every 100 um step
# from a lane origin, so the straps over a lane lie on its pin straps. The
# TopMetal2 pair nearest to 150 um below the north edge carries the east and
# west taps, with VDD 12.5 um above that line and VSS 12.5 um below it.
set tm1_pitch  100.0
set tm1_width  20.0
set tm1_offset [expr {fmod($lane_x0 + 25.0 - $core_x0, $tm1_pitch)}]
set tm2_pitch  50.0
set tm2_width  10.0
set tm2_offset [expr {fmod($die_y1 - 150.0 + $tm2_pitch / 4.0 - $core_y0, $tm2_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# Wide TopMetal2 lines that run side by side for over 50 um need 5 um
# between them (TM2.bR), so the rings on the north and south edges are 9 um
# wide and 5 um apart, with each outer edge where it was at 12 um and the tap
# stubs unchanged. pdngen checks the fit with the widest ring on every side
# and finds 0.76 um too little, so it is let past the die, and pdn_post.tcl
# holds every ring inside it.
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths {9.0 12.0} -spacings {5.0 2.0} \
  -core_offsets {2.0 5.0 2.0 5.0} -allow_out_of_die

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] -offset $tm1_offset -starts_with POWER \
  -extend_to_core_ring

add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch \
  -spacing [expr {$tm2_pitch / 2.0 - $tm2_width}] -offset $tm2_offset -starts_with POWER \
  -extend_to_core_ring

# Rails reach TopMetal1 through narrow via stacks, which leave most of each
# strap's width to signal routing on Metal2 to Metal5.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# TopMetal2 straps cross each lane and land on its TopMetal1 pin straps. The
# TopMetal1 straps over the lanes are added once the grid is built.
define_pdn_grid -name lanes -macro -cells rbs_lane -grid_over_pg_pins -halo 0
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins. A bank draws about
# 5 mA at 1.25 times peak power, which needs 19 Via4 cuts a net at 70% of
# the limit, and each crossing holds more than that.
# A strap that ends partly under a TopMetal1 strap takes a clipped TopVia1
# array, which breaks TV1.a and TV1.b. Each macro gets its own grid, and an
# end that would fall under a TopMetal1 strap is carried 2 um past it.
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set sram_halo    2.0
set tm1_first    [expr {$core_x0 + $tm1_offset}]

foreach inst [$block getInsts] {
  if {[lsearch $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set x0  [expr {[$box xMin] / double($dbu)}]
  set x1  [expr {[$box xMax] / double($dbu)}]
  set left  $sram_halo
  set right $sram_halo

  set end    [expr {$x1 + $sram_halo}]
  set centre [expr {$tm1_first + round(($end - $tm1_first) / ($tm1_pitch / 2.0)) * ($tm1_pitch / 2.0)}]
  if {abs($end - $centre) < $tm1_width / 2.0 + 1.0} {
    set right [expr {$centre + $tm1_width / 2.0 + 2.0 - $x1}]
  }
  set end    [expr {$x0 - $sram_halo}]
  set centre [expr {$tm1_first + round(($end - $tm1_first) / ($tm1_pitch / 2.0)) * ($tm1_pitch / 2.0)}]
  if {abs($end - $centre) < $tm1_width / 2.0 + 1.0} {
    set left [expr {$x0 - ($centre - $tm1_width / 2.0 - 2.0)}]
  }

  # The instance list takes regular expressions
  set grid    sram_[$inst getId]
  set pattern ^[regsub -all {[][\\.()*+?^$|{}]} [$inst getName] {\\&}]$
  define_pdn_grid -name $grid -macro -instances [list $pattern] \
    -grid_over_boundary -halo [list $left $sram_halo $right $sram_halo]
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 40.0 -spacing 18.0 -offset 10.0
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
