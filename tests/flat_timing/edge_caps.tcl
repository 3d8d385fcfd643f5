# ============================================================================
# edge_caps.tcl                  Capacitance that flat timing counts at lane edges
# ============================================================================

# Reads the flat design as flat timing does (both netlists, the stitched
# SPEF of one corner) and compares the wire capacitance that OpenSTA counts
# on each top net that reaches a lane pin with the sum that edge_caps.py
# took from the top's and the lane's own SPEF. Each net must agree within
# EDGE_CAPS_TOLERANCE (relative) or 0.001 fF, whichever is larger.

set status PASS
set failures {}

proc fail {message} {
  global status failures
  set status FAIL
  lappend failures $message
}

proc say {text} {
  puts $text
  puts $::report $text
}

proc stop {} {
  global status failures report
  foreach message $failures { say "flat-caps: $message" }
  say "flat-caps: $status"
  close $report
  exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat-caps: $name is not set"
    puts "flat-caps: FAIL"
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

set corner       [need CAPS_CORNER]
set top_netlist  [file normalize [need CAPS_TOP_NETLIST]]
set lane_netlist [file normalize [need CAPS_LANE_NETLIST]]
set spef         [file normalize [need CAPS_SPEF]]
set table_file   [file normalize [need CAPS_TABLE]]
set report_file  [file normalize [need CAPS_REPORT]]
set tolerance    [need CAPS_TOLERANCE]
set cell_libs    [file join [need FLOW_HOME] platforms ihp-sg13g2 lib]
set sram_libs    [file join [need PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]

file mkdir [file dirname $report_file]
set report [open $report_file w]

switch -- $corner {
  slow { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { fail "no corner $corner"; stop }
}
say "Capacitance at lane edges, corner $cell_corner"
say "SPEF:  $spef"
say "Table: $table_file"

foreach file [list $top_netlist $lane_netlist $spef $table_file] {
  if {![file readable $file]} { fail "missing $file" }
}
if {$status ne "PASS"} stop

set macros {}
foreach netlist [list $top_netlist $lane_netlist] {
  set handle [open $netlist]
  lappend macros {*}[regexp -all -inline {\mRM_IHPSG13_\w+} [read $handle]]
  close $handle
}
read_liberty [file join $cell_libs sg13g2_stdcell_$cell_corner.lib]
foreach macro [lsort -unique $macros] {
  set library [file join $sram_libs ${macro}_$sram_corner.lib]
  if {![file readable $library]} { fail "missing $library"; stop }
  read_liberty $library
}
read_verilog $top_netlist
read_verilog $lane_netlist
if {[catch { captured link_design -no_black_boxes rbs_top } message]} {
  set message "link: $message"
}
foreach line [split $message \n] {
  if {[regexp {not found|rror} $line]} { fail [string trim $line] }
}
if {$status ne "PASS"} stop
read_spef $spef

# ----------------------------------------------------------------------------
# Each net
# ----------------------------------------------------------------------------

set handle [open $table_file]
set rows [split [string trim [read $handle]] \n]
close $handle
if {![llength $rows]} { fail "empty table $table_file"; stop }

set checked 0
set bad {}
set lost 0.0
set largest 0.0
foreach row $rows {
  if {[llength $row] != 2 || ![string is double -strict [lindex $row 1]]} {
    fail "unread table line: $row"
    continue
  }
  lassign $row pin_list expected
  set pins [split $pin_list ,]
  set net {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { fail "no pin $name"; set net {}; break }
    set this [get_full_name [get_nets -of_objects $pin]]
    if {$net eq ""} { set net $this }
    if {$this ne $net} { fail "$name is on net $this, not $net"; set net {}; break }
  }
  if {$net eq ""} continue
  set text [captured report_net -digits 7 $net]
  # One figure, or a range "LOW-HIGH" where min and max differ
  set number {[0-9]+(?:\.[0-9]*)?(?:e[-+]?[0-9]+)?}
  if {![regexp "Wire capacitance: ($number)(?:-($number))?\\s" $text -> low high]} {
    fail "no wire capacitance for net $net"
    continue
  }
  if {$high eq ""} { set high $low }
  set limit [expr {max($tolerance * $expected, 1e-6)}]
  set worst [expr {abs($low - $expected) > abs($high - $expected) ? $low : $high}]
  incr checked
  set ratio [expr {abs($worst - $expected) / $expected}]
  if {$ratio > $largest} { set largest $ratio }
  if {abs($worst - $expected) > $limit} {
    lappend bad [list [expr {$worst - $expected}] $net [lindex $pins 0] $worst $expected]
    set lost [expr {$lost + $expected - $worst}]
  }
}

say "Nets checked: $checked of [llength $rows]"
if {$checked != [llength $rows]} { fail "[expr {[llength $rows] - $checked}] nets not checked" }
say "Largest difference: [format %.4f [expr {$largest * 100}]]%"
say "Nets off by more than [expr {$tolerance * 100}]%: [llength $bad]"
if {[llength $bad]} {
  fail "[llength $bad] nets across lane edges differ from the SPEF sums, [format %.2f [expr {$lost * 1000}]] fF missing in all"
  say ""
  say [format "%-12s %-36s %12s %12s %10s" net "first lane pin" "flat (fF)" "SPEF (fF)" "diff (fF)"]
  foreach entry [lrange [lsort -real -index 0 $bad] 0 9] {
    lassign $entry diff net pin worst expected
    say [format "%-12s %-36s %12.3f %12.3f %10.3f" $net $pin [expr {$worst * 1000}] [expr {$expected * 1000}] [expr {$diff * 1000}]]
  }
}
stop
