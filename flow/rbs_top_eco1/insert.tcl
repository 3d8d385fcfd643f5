# ============================================================================
# insert.tcl                     Patched cones into the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_0_start.odb eco1.sdc
source $::env(ECO1_BUILD)/cones.tcl
source $::env(ECO1_FLOW)/attach.tcl

set block  [ord::get_db_block]
set db     [ord::get_db]
set report [open $::env(ECO1_BUILD)/insert.txt w]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# Nets whose pins change lose their wires at the end and are routed again.
set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [db_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Registers of the patched netlist
# ----------------------------------------------------------------------------

set start_insts [$block getInsts]
set new_flops [dict create]
foreach flop $eco1_flops {
  dict set new_flops [lindex $flop 0] 1
}
set missing {}
foreach name $eco1_patched_registers {
  if {![dict exists $new_flops $name] && [$block findInst [db_name $name]] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 1100 "[llength $missing] registers of the patched netlist are not in the database, [lindex $missing 0] first."
}
foreach flop $eco1_flops {
  if {[$block findInst [db_name [lindex $flop 0]]] ne "NULL"} {
    utl::error FLW 1101 "New register [lindex $flop 0] is already in the database."
  }
}
utl::info FLW 1102 "[llength $eco1_patched_registers] registers of the patched netlist checked, [dict size $new_flops] of them new."

# ----------------------------------------------------------------------------
# Cone inputs
# ----------------------------------------------------------------------------

# A port's cone input is taken behind its input buffer, as the release's
# own logic takes it.
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 1103 "No port $name in the database."
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

set source_net [dict create]
foreach entry $eco1_inputs {
  lassign $entry label kind name pin
  switch -- $kind {
    port {
      set net [port_net $block $pin]
    }
    register -
    gate -
    macro {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        utl::error FLW 1104 "Cone input $name/$pin is not in the database."
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 1105 "$name has no pin $pin."
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net $label]
        attach $iterm $net
      }
    }
  }
  dict set source_net $label $net
}

proc cone_net {label} {
  if {[dict exists $::source_net $label]} {
    return [dict get $::source_net $label]
  }
  return [eco_net $label]
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set new_insts {}

# New flops are muxed scan flops, as the release's
foreach flop $eco1_flops {
  lassign $flop name master
  set scan_master [$db findMaster [regsub {^sg13g2_} $master sg13g2_s]]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1106 "No scan flop for $master."
  }
  set inst [odb::dbInst_create $block $scan_master [db_name $name]]
  attach [$inst findITerm Q] [cone_net [lindex $flop 5]]
  lappend new_insts $inst
}

foreach cell $eco1_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  foreach {pin label} $pins {
    attach [$inst findITerm $pin] [cone_net $label]
  }
  lappend new_insts $inst
}

# One tie cell for each constant net
foreach constant $eco1_constants {
  lassign $constant label value
  set net [$block findNet [db_name $label]]
  if {$net eq "NULL"} {
    continue
  }
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "${label}_cell"]]
  attach [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] $net
  lappend new_insts $inst
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set old_nets {}
set rewired 0
foreach endpoint $eco1_endpoints {
  lassign $endpoint status name pin label
  set inst [$block findInst [db_name $name]]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  attach $iterm [cone_net $label]
  if {$status eq "changed"} {
    incr rewired
  }
}
utl::info FLW 1107 "[llength $new_insts] cells added, [llength $eco1_flops] of them flops; $rewired register inputs take a new cone."

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# A gate whose outputs drive nothing but antenna diodes is removed with its
# diodes, and its input nets are looked at again, until nothing is left.
proc real_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

proc sweepable {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] && [regexp {^sg13g2_} [$master getName]]}]
}

set swept {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [real_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![sweepable $driver]} {
    continue
  }
  set outputs_dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [real_loads [$iterm getNet]]} {
      set outputs_dead 0
    }
  }
  if {!$outputs_dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend pending [$other getName]
      touch $other
    }
  }
  lappend swept [list [plain_name [$driver getName]] [[$driver getMaster] getName]]
  set dead_nets {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach dead $dead_nets {
    foreach iterm [$dead getITerms] {
      set diode [$iterm getInst]
      lappend swept [list [plain_name [$diode getName]] [[$diode getMaster] getName]]
      odb::dbInst_destroy $diode
    }
    dict unset ::touched [$dead getName]
    odb::dbNet_destroy $dead
  }
}
utl::info FLW 1108 "[llength $swept] cells swept."
foreach cell $swept {
  puts $report "swept [lindex $cell 0] [lindex $cell 1]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, start
# cells and ports fixed and new cells as last estimated, and is then
# legalized into free sites with every start cell locked.
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}

# A new flop follows its D input alone. Pulled toward the loads of its
# output as well, the clamp flag of beam 3 sat 300 um from the gate that
# drives it, and missed setup by 0.043 ns at the slow corner.
proc anchor_points {inst estimate} {
  set points {}
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$flop && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $estimate $name]} {
        lappend points [dict get $estimate $name]
      } elseif {![dict exists $::new_names $name]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
    }
    foreach port [$net getBTerms] {
      lassign [$port getFirstPinLocation] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

set estimate [dict create]
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set points [anchor_points $inst $estimate]
    if {[llength $points]} {
      set sx 0
      set sy 0
      foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
      }
      dict set next [$inst getName] [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
    }
  }
  set estimate $next
}
foreach inst $new_insts {
  if {![dict exists $estimate [$inst getName]]} {
    utl::error FLW 1109 "[$inst getName] connects to nothing placed."
  }
  lassign [dict get $estimate [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc legalize {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

remove_fillers
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
legalize $block
write_db $::env(RESULTS_DIR)/eco1_1a_placed.odb

# ----------------------------------------------------------------------------
# Cone inputs isolated
# ----------------------------------------------------------------------------

# Repair may never move a start cell's pin, and it stops where it would
# have to (RSZ-3006). So a start net that takes new loads gives them a
# buffer of their own beside its driver, and the net behind the buffer is
# new. The buffer hangs on the nearest net of the source's buffer tree with
# room under the fanout limit.
# The nets are taken in the order of their names. Sorted as objects, they
# came in the order of their handles' addresses, which change from one
# session to another, and so did the names and the order of the buffers.
set isolated 0
set source_by_name [dict create]
foreach net [dict values $source_net] {
  dict set source_by_name [$net getName] $net
}
foreach name [lsort [dict keys $source_by_name]] {
  set net [dict get $source_by_name $name]
  set new_loads {}
  set start_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $new_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    } else {
      incr start_loads
    }
  }
  if {![llength $new_loads] || !$start_loads} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] -> x y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] -> x y
  }
  set host $net
  if {[net_loads $net] - [llength $new_loads] >= $::attach_fanout} {
    set best ""
    dict for {name parity} [tree_nets $net] {
      set other [$block findNet $name]
      if {$parity || [net_loads $other] >= $::attach_fanout} {
        continue
      }
      set distance [net_distance $other $x $y]
      if {$distance ne "" && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $other]
      }
    }
    if {$best ne ""} {
      set host [lindex $best 1]
    }
  }

  # A source that is full everywhere hands one of its own loads, a scan
  # input where it has one, to a buffer of its own, which then carries the
  # new loads' buffer too.
  if {$host eq $net && [net_loads $net] - [llength $new_loads] >= $::attach_fanout} {
    set moved ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $new_names [[$iterm getInst] getName]]
          && ($moved eq "" || [[$iterm getMTerm] getName] eq "SCD")} {
        set moved $iterm
      }
    }
    set relay [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_relay_$isolated]
    set host  [odb::dbNet_create $block eco1_relay_net_$isolated]
    attach [$relay findITerm A] $net
    attach $moved $host
    attach [$relay findITerm X] $host
    lassign [$moved getAvgXY] -> x y
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
    lappend new_insts $relay
    dict set new_names [$relay getName] 1
    utl::info FLW 1114 "[$net getName] hands [[$moved getInst] getName]/[[$moved getMTerm] getName] to [$relay getName]."
  }

  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_input_$isolated]
  set output [odb::dbNet_create $block eco1_input_net_$isolated]
  foreach iterm $new_loads {
    attach $iterm $output
  }
  attach [$buffer findITerm A] $host
  attach [$buffer findITerm X] $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
  incr isolated
}
utl::info FLW 1113 "$isolated start nets reach their new loads through a buffer."

# Likewise a start pin that a new cone drives takes it through a buffer
# beside the pin, on a short net of its own.
set outputs 0
foreach endpoint $eco1_endpoints {
  lassign $endpoint status name pin label
  if {$status ne "changed" || [dict exists $source_net $label]} {
    continue
  }
  set iterm [[$block findInst [db_name $name]] findITerm $pin]
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco1_output_$outputs]
  set output [odb::dbNet_create $block eco1_output_net_$outputs]
  attach [$buffer findITerm A] [$iterm getNet]
  attach $iterm $output
  attach [$buffer findITerm X] $output
  lassign [$iterm getAvgXY] -> x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set new_names [$buffer getName] 1
  incr outputs
}
utl::info FLW 1115 "$outputs start pins take their new cones through a buffer."
legalize $block

# ----------------------------------------------------------------------------
# Clock, reset and scan
# ----------------------------------------------------------------------------

set chains {}
for {set index 16} {$index < 20} {incr index} {
  lappend chains $index [scan_chain $index]
}
set lengths_before [dict create]
foreach {index flops} $chains {
  dict set lengths_before $index [llength $flops]
}

# A chain's clock is that of its flops: chains 16 to 18 take core_clk and
# chain 19 hclk (constraints/rbs_top.sdc).
set chain_clock {16 core_clk 17 core_clk 18 core_clk 19 hclk}
set scan_enable [[$block findBTerm scan_en] getNet]

foreach flop $eco1_flops {
  lassign $flop name master clock reset_pin reset
  set inst [$block findInst [db_name $name]]

  set clock_port [expr {[lindex $clock 0] eq "port" ? [lindex $clock 2] : ""}]
  set clocked [attach_clock $inst $clock]

  if {[lindex $reset 0] eq "constant"} {
    utl::error FLW 1110 "$name has a constant $reset_pin."
  }
  set reset_net [attach_tree $inst $reset_pin [source_net $reset] [lindex $reset 3]]
  set enable_net [attach_tree $inst SCE $scan_enable 0]

  set own {}
  foreach {index flops} $chains {
    if {[dict get $chain_clock $index] eq $clock_port} {
      lappend own $index $flops
    }
  }
  if {![llength $own]} {
    utl::error FLW 1111 "$name is on [lindex $clock 1], which has no top scan chain."
  }
  set stitched [attach_scan $inst $own]
  puts $report "flop $name clock $clocked reset $reset_net enable $enable_net chain $stitched"
}

# Chain lengths after stitching, in the form of the scan check's report
set lengths [open $::env(ECO1_BUILD)/scan_chains.txt w]
puts $lengths "# chain            length  before"
for {set index 16} {$index < 20} {incr index} {
  set length [llength [scan_chain $index]]
  puts $lengths [format "scan_in\[%d\] %12d %7d" $index $length [dict get $lengths_before $index]]
}
close $lengths

foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
legalize $block

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

set destroyed 0
set names [open $::env(ECO1_BUILD)/touched_nets.txt w]
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $names $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
close $names
utl::info FLW 1112 "[dict size $::touched] nets changed pins; $destroyed of them lose their wires."

set names [open $::env(ECO1_BUILD)/new_cells.txt w]
foreach name [lsort [dict keys $new_names]] {
  puts $names $name
}
close $names

close $report
write_db $::env(RESULTS_DIR)/eco1_1_insert.odb
