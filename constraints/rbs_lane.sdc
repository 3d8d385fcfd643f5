# ============================================================================
# rbs_lane.sdc                  Lane timing constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode. The flow names none and times func with the test
# pins free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set lane_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
} else {
  set lane_mode flow
}

switch -- $lane_mode {
  func    { set core_period 8.51 }
  mbist   { set core_period 8.51 }
  flow    { set core_period 8.51 }
  shift   { set core_period 40.0 }
  default { error "rbs_lane.sdc: no mode $lane_mode" }
}

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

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

switch -- $lane_mode {
  func {
    # Functional mode: the tester pins are parked low, so scan muxes select
    # functional data and the reset synchronizer is not bypassed.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # Memory BIST: functional clocking with the BIST level held, so the
    # engine owns both macros and the functional ports are idle.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports mbist_mode]
  }
  shift {
    # Scan shift: every scan mux selects its chain and every clock gate is
    # held open, as the tester drives them during load and unload.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The timing views leave every port undriven, because their arcs are
# measured over a range of input slews and a driver would count into each.
if {![info exists ::env(LANE_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

set north_outputs [get_ports {out_* lane_status* cfg_ack cfg_err cfg_rdata* mbist_done mbist_fail}]
set_load 0.020 [all_outputs]
set_load 0.030 $north_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The timing views count every port from the clock edge at the lane's pin,
# and the top's own budgets then apply at the top's pins.
source /opt/signoff/sdc.tcl
if {[info exists ::env(LANE_VIEWS)]} {
  set core_reference [list -clock core_clk]
} else {
  set core_reference [at_mean_arrival core_clk]
}

# Beam input on the south edge. The top's budget of 3.4 ns at its own pins
# grows by 1.35 ns through the port buffers and the port band.
set beam_inputs [get_ports {in_i* in_q* in_valid in_sof}]
set_input_delay  {*}$core_reference -max 4.75 $beam_inputs
set_input_delay  {*}$core_reference -min 0.00 $beam_inputs
set_output_delay {*}$core_reference -max 4.75 [get_ports in_ready]
set_output_delay {*}$core_reference -min 0.00 [get_ports in_ready]

# Bank write port, to the bank write registers north of the lane
set bank_outputs [get_ports {out_i* out_q* out_valid out_sof}]
set_output_delay {*}$core_reference -max 4.25 $bank_outputs
set_output_delay {*}$core_reference -min 0.00 $bank_outputs

# Configuration, frame control, reset, status and BIST, on core_clk
# registers of the top
set control_inputs  [get_ports {core_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* frame_go mbist_mode mbist_start}]
set control_outputs [get_ports {lane_status* cfg_ack cfg_err cfg_rdata* mbist_done mbist_fail}]
set_input_delay  {*}$core_reference -max 4.25 $control_inputs
set_input_delay  {*}$core_reference -min 0.00 $control_inputs
set_output_delay {*}$core_reference -max 4.25 $control_outputs
set_output_delay {*}$core_reference -min 0.00 $control_outputs

# Test pins, half the period of the clock that shifts
set test_budget [expr {0.5 * $core_period}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay  {*}$core_reference -max $test_budget $test_inputs
set_input_delay  {*}$core_reference -min 0.00         $test_inputs
set_output_delay {*}$core_reference -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.00         [get_ports scan_out*]
