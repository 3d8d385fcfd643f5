# ============================================================================
# weak_drivers.tcl               A buffer after slow drivers on near paths
# ============================================================================

# On run Q's routed top one endpoint, u_crossing.response_read_data[4],
# read -0.269 ns at the slow corner on the repair stage's extraction and
# +0.32 ns on the global-route estimate, while the next endpoint read
# +0.62 ns. Its path ran through gates of drive 1 and 2 into long wires,
# with output slews of 0.8 to 1.5 ns (an sg13g2_o21ai_1 into 324 um:
# 1.542 ns), where a stage's delay follows its wire's capacitance most
# steeply, and that wire's extracted capacitance was 42% over its estimate
# (0.102 against 0.072 pF). The estimate's setup margin of the flow does
# not cover such a stage.
#
# weak_drivers_buffer, run in the global-route stage on its estimate, gives
# every driver on a path with less than weak_drivers_slack (ns) of setup
# slack whose output slew exceeds weak_drivers_slew (ns) an sg13g2_buf_4
# at its output pin, which takes all of its loads. Up to 50 paths to each
# endpoint are read, since the path that failed in run Q was not the worst
# one to its endpoint on the estimate. The slack bound of 0.8 ns covers the
# 0.59 ns by which that endpoint's estimate and extraction parted. Clock
# nets, block pins and nets to the top's ports are left alone.

set ::weak_drivers_slack 0.8
set ::weak_drivers_slew  0.75
set ::weak_drivers_cell  sg13g2_buf_4

proc weak_drivers_find {} {
  set drivers {}
  foreach end [find_timing_paths -path_delay max -slack_max $::weak_drivers_slack \
      -group_path_count 100000 -endpoint_path_count 50 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $::weak_drivers_slew} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
      set name [get_full_name $pin]
      if {![dict exists $drivers $name]} {
        dict set drivers $name [list $slew [get_property $end slack]]
      }
    }
  }
  return $drivers
}

proc weak_drivers_buffer {block} {
  set drivers [weak_drivers_find]
  set count 0
  dict for {name driver} $drivers {
    lassign $driver slew slack
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $::weak_drivers_cell -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name weak_driver_$count -net_name weak_driver_net_$count
    incr count
  }
  utl::info FLW 966 [format "%d drivers over %.2f ns of slew on paths under %.2f ns of setup slack get a buffer." \
    $count $::weak_drivers_slew $::weak_drivers_slack]
  return $count
}
