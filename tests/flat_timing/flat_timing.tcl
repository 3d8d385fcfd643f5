# ============================================================================
# flat_timing.tcl                Flat timing of the top with lane netlists
# ============================================================================

set status PASS
set failures {}

proc fail {message} {
  global status failures
  set status FAIL
  lappend failures $message
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-timing: $name is not set"
    puts "flat-timing: FAIL"
    exit 1
  }
  return $::env($name)
}

proc stop {} {
  global status failures report
  foreach message $failures { say "flat-timing: $message" }
  say "flat-timing: $status"
  close $report
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc say {text} {
  puts $text
  puts $::report $text
}

proc captured {args} {
  sta::redirect_string_begin
  if {[catch { uplevel 1 $args } message]} {
    sta::redirect_string_end
    error $message
  }
  return [sta::redirect_string_end]
}

set mode          [need FLAT_MODE]
set corner        [need FLAT_CORNER]
set root          [file normalize [need FLAT_ROOT]]
set top_netlist   [file normalize [need FLAT_TOP_NETLIST]]
set lane_netlist  [file normalize [need FLAT_LANE_NETLIST]]
set spef_dir      [file normalize [need FLAT_PARASITICS]]
set report_file   [file normalize [need FLAT_REPORT]]
set sdc_files     [lmap file [need FLAT_SDC] { file join $root $file }]
set lanes         [need FLAT_LANES]
set cell_libs     [file join [need FLOW_HOME] platforms ihp-sg13g2 lib]
set sram_libs     [file join [need PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]

file mkdir [file dirname $report_file]
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# The SRAM views name their fast corner at -55 C. They are the kit's only
# fast views, and signoff pairs them with the cells' -40 C corner too.
switch -- $corner {
  slow {
    set corner_name slow_1p08V_125C
    set cell_lib    sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_name fast_1p32V_m40C
    set cell_lib    sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "no corner $corner"
    stop
  }
}

say "Flat timing of rbs_top, mode $mode, corner $corner_name"
say "Top:    $top_netlist"
say "Lane:   $lane_netlist"
say "SPEF:   [file join $spef_dir $corner_name.spef]"
say ""

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set spef [file join $spef_dir $corner_name.spef]
foreach file [list $top_netlist $lane_netlist $spef {*}$sdc_files] {
  if {![file readable $file]} { fail "missing $file" }
}
if {$status ne "PASS"} stop

# Macros named in either netlist
set macros {}
foreach netlist [list $top_netlist $lane_netlist] {
  set text [read [set handle [open $netlist]]]
  close $handle
  lappend macros {*}[regexp -all -inline {\mRM_IHPSG13_\w+} $text]
}
set libraries [list [file join $cell_libs $cell_lib]]
foreach macro [lsort -unique $macros] {
  lappend libraries [file join $sram_libs ${macro}_$sram_corner.lib]
}
foreach library $libraries {
  if {![file readable $library]} { fail "missing Liberty $library" }
}
if {$status ne "PASS"} stop

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $lane_netlist

# A module that is missing leaves the design unlinked with warnings only
if {[catch { captured link_design -no_black_boxes rbs_top } message]} {
  set message "link: $message"
}
foreach line [split $message \n] {
  if {[regexp {not found|rror} $line]} { fail [string trim $line] }
}
if {[catch { get_cells -quiet * }]} { fail "rbs_top is not linked" }
if {$status ne "PASS"} stop

foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "rbs_lane"} {
    fail "no rbs_lane instance $lane"
  }
}
set macro_count [llength [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
say "Linked [llength [get_cells -hierarchical *]] instances, [llength $lanes] lanes, $macro_count SRAMs"
if {$status ne "PASS"} stop

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# One SPEF of the whole design, stitched from the top's and the lanes' by
# stitch_spef.py. OpenSTA keeps one network a net, on its highest net, so a
# lane's SPEF read with -path would replace the top's network on every net
# across a lane's edge.
read_spef $spef

# Drivers whose net reaches no load need no parasitics. ORFS leaves such
# drivers behind (clkload cells, unread macro outputs and ports).
set missing 0
set what "no parasitics"
set text [captured report_parasitic_annotation -report_unannotated]
foreach line [split $text \n] {
  set name [string trim $line]
  if {[string match "Found * partially *" $name]} { set what "incomplete parasitics" }
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  if {![llength $loads]} continue
  if {[incr missing] <= 5} { fail "$what for the net driven by $name" }
}
if {$missing > 5} { fail "[expr {$missing - 5}] more loaded nets without parasitics" }
say "Parasitics: [join [regexp -all -inline {\d+ [a-z ]+drivers} $text] {, }], $missing of them loaded"
if {$status ne "PASS"} stop

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read as signoff reads them: from the project's root, with the mode and
# corner as Tcl and environment variables and the tree taken as built.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner_name SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach file $sdc_files {
  if {[catch { uplevel #0 [list source $file] } message]} {
    cd $here
    fail "$file: $message"
    stop
  }
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup_slack [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set hold_slack  [worst_slack -min]
set hold_tns    [total_negative_slack -min]

say ""
say [format "%-8s %12s %12s" check "worst (ns)" "TNS (ns)"]
say [format "%-8s %12.3f %12.3f" setup $setup_slack $setup_tns]
say [format "%-8s %12.3f %12.3f" hold  $hold_slack  $hold_tns]
if {$setup_slack < 0} { fail "setup slack [format %.3f $setup_slack] ns" }
if {$hold_slack < 0}  { fail "hold slack [format %.3f $hold_slack] ns" }

# Worst endpoints anywhere
foreach {check side} {setup max hold min} {
  say ""
  say "Worst $check endpoints"
  say [captured report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end]
}

# ----------------------------------------------------------------------------
# Paths across lane boundaries
# ----------------------------------------------------------------------------

# Each search through the boundary pins takes several seconds, so all four
# lanes are searched together and the paths are sorted to lanes afterwards.
set boundary_pins {}
set lane_names {}
foreach lane $lanes {
  lappend boundary_pins {*}[get_pins $lane/*]
  lappend lane_names [get_full_name [get_cells $lane]]
}

# Lanes that a path starts or ends in, else those that it passes through
proc lanes_on {path_end} {
  set crossed {}
  set ends [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  foreach lane $::lane_names {
    foreach pin $ends {
      if {[string first $lane/ $pin] == 0 && $lane ni $crossed} { lappend crossed $lane }
    }
  }
  if {[llength $crossed]} { return $crossed }
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    foreach lane $::lane_names {
      if {[string first $lane/ $pin] == 0 && $lane ni $crossed} { lappend crossed $lane }
    }
  }
  return $crossed
}

# A search frees the path ends of the one before, so each worst path is
# reported before the next search.
set details {}
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 2000 \
              -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  set shown 0
  say ""
  say "Worst $check paths across a lane boundary"
  say [format "%9s  %-34s %s" "slack" "lanes" "startpoint -> endpoint"]
  foreach item $ranked {
    lassign $item slack end
    set crossed [lanes_on $end]
    foreach lane $crossed {
      if {![info exists lane_slack($lane,$check)]} { set lane_slack($lane,$check) $slack }
    }
    if {[incr shown] <= 10} {
      say [format "%9.3f  %-34s %s -> %s" $slack [join $crossed ,] \
             [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {[llength $ranked]} {
    lappend details [captured sta::report_path_ends [list [lindex $ranked 0 1]]]
  } else {
    say "no constrained path"
  }
}

say ""
say "Worst slack across each lane boundary (ns)"
say [format "%-20s %9s %9s" lane setup hold]
foreach lane $lane_names {
  set row [list $lane]
  foreach check {setup hold} {
    if {[info exists lane_slack($lane,$check)]} {
      lappend row [format %.3f $lane_slack($lane,$check)]
      if {$lane_slack($lane,$check) < 0} { fail "$lane $check slack [format %.3f $lane_slack($lane,$check)] ns across its boundary" }
    } else {
      lappend row -
    }
  }
  say [format "%-20s %9s %9s" {*}$row]
}

foreach detail $details {
  say ""
  say $detail
}

stop
