# ============================================================================
# resize_pre.tcl                 Buffers ahead of the placement repair
# ============================================================================

# The flow holds test_mode by case analysis, so buffer_ports passes it by
# and repair skips its constant net, which runs from the north edge to all
# four lanes. It gets its buffer here, and the case analysis is lifted for
# this session's repair alone. Later stages read it again from the SDC.
set test_net [get_nets test_mode]
insert_buffer -buffer_cell sg13g2_buf_4 -net $test_net -buffer_name test_mode_buffer
unset_case_analysis [get_ports test_mode]

# Lane outputs whose top loads lie far from the pin get a buffer beside it
# (lane_outputs.tcl), ahead of the repair, which then buffers the wire after
# it.
source $::env(TOP_FLOW)/lane_outputs.tcl
lane_outputs_buffer [ord::get_db_block]
