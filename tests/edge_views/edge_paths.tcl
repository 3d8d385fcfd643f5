# ============================================================================
# edge_paths.tcl                 Worst slack through each lane port
# ============================================================================

# One session of the comparison between the top's own timing, which reads
# the lane's Liberty views, and flat timing, which reads the lane's netlist
# and parasitics. EDGE_KIND names which: "views" or "flat". The session
# writes one line per lane port: the port, its direction, then the worst
# setup and the worst hold path through it (slack in ns, startpoint,
# endpoint). A port through which no path is timed gets "-".

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "edge-paths: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc captured {args} {
  sta::redirect_string_begin
  if {[catch { uplevel 1 $args } message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

set kind         [need EDGE_KIND]
set mode         [need EDGE_MODE]
set corner       [need EDGE_CORNER]
set root         [file normalize [need EDGE_ROOT]]
set top_netlist  [file normalize [need EDGE_TOP_NETLIST]]
set top_spef_dir [file normalize [need EDGE_TOP_PARASITICS]]
set sdc_files    [lmap file [need EDGE_SDC] { file join $root $file }]
set lanes        [need EDGE_LANES]
set table_file   [file normalize [need EDGE_TABLE]]
set cell_libs    [file join [need FLOW_HOME] platforms ihp-sg13g2 lib]
set sram_libs    [file join [need PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]

switch -- $corner {
  slow { set corner_name slow_1p08V_125C; set sram_corner slow_1p08V_125C; set view_corner slow }
  fast { set corner_name fast_1p32V_m40C; set sram_corner fast_1p32V_m55C; set view_corner fast }
  default { puts "edge-paths: no corner $corner"; exit 1 }
}

set inputs [list $top_netlist [file join $top_spef_dir $corner_name.spef] {*}$sdc_files]
switch -- $kind {
  views {
    set lane_view [file join [file normalize [need EDGE_LANE_VIEWS]] rbs_lane_$view_corner.lib]
    lappend inputs $lane_view
  }
  flat {
    set lane_netlist [file normalize [need EDGE_LANE_NETLIST]]
    set flat_spef [file join [file normalize [need EDGE_FLAT_PARASITICS]] $corner_name.spef]
    lappend inputs $lane_netlist $flat_spef
  }
  default { puts "edge-paths: no kind $kind"; exit 1 }
}
foreach file $inputs {
  if {![file readable $file]} { puts "edge-paths: missing $file"; exit 1 }
}

# Libraries: the cells, the SRAMs named in the netlists, and the lane's view
set macros {}
set netlists [list $top_netlist]
if {$kind eq "flat"} { lappend netlists $lane_netlist }
foreach netlist $netlists {
  set handle [open $netlist]
  lappend macros {*}[regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]
  close $handle
}
read_liberty [file join $cell_libs sg13g2_stdcell_$corner_name.lib]
foreach macro [lsort -unique $macros] {
  set library [file join $sram_libs ${macro}_$sram_corner.lib]
  if {![file readable $library]} { puts "edge-paths: missing $library"; exit 1 }
  read_liberty $library
}
if {$kind eq "views"} { read_liberty $lane_view }

foreach netlist $netlists { read_verilog $netlist }
set message [captured link_design -no_black_boxes rbs_top]
if {[regexp {not found|rror} $message]} { puts "edge-paths: link: $message"; exit 1 }
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "rbs_lane"} {
    puts "edge-paths: no rbs_lane instance $lane"
    exit 1
  }
}

# Flat timing reads the stitched SPEF of the whole design, and the views
# the top's own
if {$kind eq "flat"} {
  read_spef $flat_spef
} else {
  read_spef [file join $top_spef_dir $corner_name.spef]
}

# Sign-off times the top in OpenROAD on its database, where the constraints'
# clock-arrival helper leaves every block master, the SRAMs and the lane,
# out of the mean arrival that the port budgets count from. Plain sta has
# no database, and the helper would count their clock pins in, so that the
# views session took another reference pin than sign-off and flat timing
# (42 ps later at the slow corner on run O). The helper asks the database
# only for the names of its block masters, which are given here from the
# linked netlist.
if {$kind eq "views" && [info commands ::ord::get_db] eq ""} {
  set ::edge_blocks {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master] || $master eq "rbs_lane"} { lappend ::edge_blocks $master }
  }
  set ::edge_blocks [lsort -unique $::edge_blocks]
  if {"rbs_lane" ni $::edge_blocks} { puts "edge-paths: no rbs_lane block in the views session"; exit 1 }
  namespace eval ::ord { proc get_db {} { return ::edge_db } }
  proc ::edge_db {method} {
    if {$method ne "getLibs"} { error "edge-paths: database method $method" }
    return ::edge_lib
  }
  set ::edge_masters {}
  foreach name $::edge_blocks {
    set command ::edge_master_[llength $::edge_masters]
    proc $command {method} [format {
      switch -- $method {
        isBlock { return 1 }
        getName { return %s }
        default { error "edge-paths: master method $method" }
      }
    } [list $name]]
    lappend ::edge_masters $command
  }
  proc ::edge_lib {method} {
    if {$method ne "getMasters"} { error "edge-paths: library method $method" }
    return $::edge_masters
  }
}

set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc_files {
  if {[catch { uplevel #0 [list source $file] } message]} {
    puts "edge-paths: $file: $message"
    exit 1
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------------
# One search a port and check
# ----------------------------------------------------------------------------

set table [open $table_file.part w]
set ports 0
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[get_property $pin direction] ni {input output}} continue
    # Paths through the clock port include every path inside the lane,
    # which the views do not hold, so the clock port is not compared.
    if {[regexp {/core_clk$} [get_full_name $pin]]} continue
    set row [list [get_full_name $pin] [get_property $pin direction]]
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set end [lindex $ends 0]
        lappend row [format %.4f [get_property $end slack]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
      } else {
        lappend row - - -
      }
    }
    puts $table [join $row " "]
    incr ports
  }
}
close $table
file rename -force $table_file.part $table_file
puts "edge-paths: $ports ports of [llength $lanes] lanes written to $table_file"
