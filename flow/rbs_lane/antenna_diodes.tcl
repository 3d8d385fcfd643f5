# ============================================================================
# antenna_diodes.tcl             Diodes beside lane inputs and SRAM pins
# ============================================================================

# The top's wire on a lane input reaches the lane's gates through the pin,
# and neither level's antenna check sees the other's metal, so each input
# gets its diode inside the lane, beside the pin.
source $::env(COMMON_FLOW)/diodes.tcl

proc lane_diode_targets {block} {
  set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
  return [concat [diode_port_targets $block] [diode_macro_targets $block RM_IHPSG13_* $halo]]
}

set block [ord::get_db_block]
set count [diode_fill $block [lane_diode_targets $block]]
utl::info FLW 971 "$count antenna diodes are placed beside the lane's inputs and SRAM pins."

global_connect
detailed_placement
check_placement -verbose
