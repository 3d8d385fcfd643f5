# ============================================================================
# rbs_top.sdc                    Top timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow names none and times func with scan_en
# free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set top_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set top_mode $::env(SIGNOFF_MODE)
} else {
  set top_mode flow
}

switch -- $top_mode {
  func    { lassign {8.51 20.0 40.0} core_period fabric_period test_period }
  mbist   { lassign {8.51 20.0 40.0} core_period fabric_period test_period }
  flow    { lassign {8.51 20.0 40.0} core_period fabric_period test_period }
  shift   { lassign {40.0 40.0 40.0} core_period fabric_period test_period }
  default { error "rbs_top.sdc: no mode $top_mode" }
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports hclk]
create_clock -name test_clk   -period $test_period   [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test and BIST modes
# ----------------------------------------------------------------------------

switch -- $top_mode {
  flow {
    # Flow: test_mode is static in every signed-off mode, and at 1 it only
    # matters in shift, where every clock runs at 40 ns.
    set_case_analysis 0 [get_ports test_mode]
  }
  func {
    # Functional mode: the tester parks test_mode and scan_en low, so scan
    # muxes select functional data and no reset synchronizer is bypassed.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # Memory BIST: functional clocking with the BIST mode register held at 1,
    # as it stays through a run, so every engine owns its macros.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells {u_bist.mode*}] -filter "direction == output"]
  }
  shift {
    # Scan shift: every scan mux selects its chain, every clock gate is held
    # open and the reset synchronizers are bypassed, as during load and unload.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The hand-off timing views leave the clock ports undriven, because
# write_timing_model would count that driver into every arc.
if {[info exists ::env(TOP_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {out*_i* out*_q* out*_valid out*_sof}]
set_load 0.030 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

source /opt/signoff/sdc.tcl

# Port budgets count from the mean clock arrival at the registers, which
# sign-off takes with each lane and SRAM as a block. Flat timing reads the
# lanes' registers as cells, clocked 0.13 ns (fast) to 0.34 ns (slow)
# before the top's, so there the reference is chosen among the top's own,
# and only among registers whose clock is not inverted on its way: a
# reference behind an inverter, such as the TAP's TDO register on the
# falling edge of jtag_tck, would move every budget of that clock by half
# a period.
proc top_clock_inverted {pin} {
  set inverted 0
  set net [get_nets -quiet -of_objects $pin]
  while {[llength $net]} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { break }
    set cell [get_cells -of_objects $driver]
    set lib [get_lib_cells -quiet -of_objects $cell]
    if {![llength $lib]} { break }
    if {[get_property $lib is_inverter]} {
      set inverted [expr {!$inverted}]
    } elseif {![get_property $lib is_buffer]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $inverted
}

proc top_reference {clock} {
  if {![llength [get_cells -quiet -filter "ref_name == rbs_lane && is_hierarchical" *]]} {
    return [at_mean_arrival $clock]
  }
  set skip [lsort -unique [lmap macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    get_property $macro ref_name }]]
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies $skip] $clock] {
    if {![string match {g_lane\[*\].u_lane/*} [get_full_name $pin]] && ![top_clock_inverted $pin]} {
      dict set times $pin [lindex $corners 1]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set ranked [lsort -real -index 1 [lmap {pin time} $times { list $pin [expr {abs($time - $mean)}] }]]
  return [list -clock $clock -reference_pin [lindex $ranked 0 0]]
}
set core_reference   [top_reference core_clk]
set fabric_reference [top_reference fabric_clk]
set test_reference   [top_reference test_clk]

# In shift every port is held to half of its clock's period.
if {$top_mode eq "shift"} {
  lassign [list [expr {0.5 * $core_period}] [expr {0.5 * $core_period}] [expr {0.5 * $core_period}]] \
    beam_in_budget beam_out_budget ready_budget
  set ahb_budget [expr {0.5 * $fabric_period}]
} else {
  lassign {3.40 4.25 3.40} beam_in_budget beam_out_budget ready_budget
  set ahb_budget 9.0
}

# ----------------------------------------------------------------------------
# core_clk: beam ports
# ----------------------------------------------------------------------------

# Beam inputs come from the adjacent channelizer
set beam_inputs [get_ports {in*_i* in*_q* in*_valid in*_sof}]
set_input_delay  {*}$core_reference -max $beam_in_budget $beam_inputs
set_input_delay  {*}$core_reference -min 0.0             $beam_inputs
set_output_delay {*}$core_reference -max $ready_budget   [get_ports in*_ready]
set_output_delay {*}$core_reference -min 0.0             [get_ports in*_ready]

# Beam outputs go to the beamformer, which sits farther away
set beam_outputs [get_ports {out*_i* out*_q* out*_valid out*_sof}]
set_output_delay {*}$core_reference -max $beam_out_budget $beam_outputs
set_output_delay {*}$core_reference -min 0.0              $beam_outputs

# ----------------------------------------------------------------------------
# fabric_clk: AHB-Lite
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay  {*}$fabric_reference -max $ahb_budget $ahb_inputs
set_input_delay  {*}$fabric_reference -min 0.0         $ahb_inputs
set_output_delay {*}$fabric_reference -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric_reference -min 0.0         $ahb_outputs

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Chains 0 to 18 shift on core_clk and chain 19 on fabric_clk. Test pins
# get half of the period of the clock that shifts them.
set core_test_inputs  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay  {*}$core_reference -max [expr {0.5 * $core_period}] $core_test_inputs
set_input_delay  {*}$core_reference -min 0.0 $core_test_inputs

# The flow leaves scan_en free at the core period, while every signed-off
# mode holds it by case analysis and shift runs all clocks at 40 ns. In the
# flow alone its paths are bounded to 34 ns, within one shift period, so
# that repair works on the functional paths and not on the enable's fanout
# to every scan flop. Naming the port overrides the crossing bounds below.
if {$top_mode eq "flow"} {
  set_max_delay 34.0 -from [get_ports scan_en]
}
set_output_delay {*}$core_reference -max [expr {0.5 * $core_period}] $core_test_outputs
set_output_delay {*}$core_reference -min 0.0 $core_test_outputs

set_input_delay  {*}$fabric_reference -max [expr {0.5 * $fabric_period}] [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_reference -max [expr {0.5 * $fabric_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_reference -min 0.0 [get_ports {scan_out[19]}]

set_input_delay  {*}$test_reference -max [expr {0.5 * $test_period}] [get_ports {jtag_tms jtag_tdi}]
set_input_delay  {*}$test_reference -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# TDO is launched on the falling edge of jtag_tck, and its half period
# counts from that edge.
set_output_delay {*}$test_reference -clock_fall -max [expr {0.5 * $test_period}] [get_ports jtag_tdo]
set_output_delay {*}$test_reference -clock_fall -min 0.0 [get_ports jtag_tdo]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The core reset reaches only synchronizers, which assert at once and
# release on core_clk, or the registers directly when test_mode bypasses
# them. Outside shift its path is bounded to one core period and takes no
# hold check. In shift the tester holds core_rst_n high, as the scan shift
# simulation does, since a reset during load or unload would clear the
# chains, so it is held there by case analysis. The bound that ignores
# clock latency cannot be carried by the lanes' timing views, whose reset
# arcs count from the lane's clock pin, and in shift, where the bypass
# takes core_rst_n straight to the lanes' registers, it left the views up
# to 1.4 ns kinder than flat timing.
if {$top_mode eq "shift"} {
  set_case_analysis 1 [get_ports core_rst_n]
} else {
  set_max_delay 8.5 -ignore_clock_latency -from [get_ports core_rst_n]
  set_false_path -hold -from [get_ports core_rst_n]
}

# The system releases hresetn on a rising edge of hclk and jtag_trst_n on
# one of jtag_tck, and both clear their domains directly. Each is timed as
# an input of its own clock with half of its period, so recovery and
# removal are checked at every register that it clears.
set hresetn_budget [expr {0.5 * $fabric_period}]
set_input_delay  {*}$fabric_reference -max $hresetn_budget [get_ports hresetn]
set_input_delay  {*}$fabric_reference -min 0.0             [get_ports hresetn]
set_input_delay  {*}$test_reference -max [expr {0.5 * $test_period}] [get_ports jtag_trst_n]
set_input_delay  {*}$test_reference -min 0.0 [get_ports jtag_trst_n]

# hresetn reaches the core side's crossing reset synchronizer only through
# a register on hclk, so its release into core_clk is a fabric_clk to
# core_clk crossing, bounded below like the others.

# TDO is cleared by jtag_trst_n too, on the falling edge half a period after
# the release. Until the next rising edge the TAP stays in Test-Logic-Reset,
# where TDO takes 0, its reset value, so a late release cannot change what
# it captures. The TAP asserts this state at that edge.
set_false_path -from [get_ports jtag_trst_n] -to [get_pins {u_tap.tdo*/RESET_B}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# The three clocks are asynchronous. Every path between them ends in a
# two-flop synchronizer or on data that a synchronized handshake holds
# stable, so each is bounded to one core period without clock latency and
# takes no hold check.

# Configuration requests, the page report acknowledge, and the slot map's
# port A read data into its BIST engine (the macro model times that data
# from A_CLK, while in BIST it is launched by A_BIST_CLK on core_clk)
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Configuration responses, the page report, the core reset state and the
# BIST mode level
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# TAP BIST level and start toggle into the core
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks core_clk]

# TAP BIST level into the AHB slave
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks fabric_clk]

# BIST done and fail status into the TAP
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks test_clk]
