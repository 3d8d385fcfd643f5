# ============================================================================
# resize_pre.tcl                 Buffer the test mode input
# ============================================================================

# The flow holds test_mode by case analysis, so buffer_ports passes it by
# and repair skips its constant net, which runs from the north edge to all
# four lanes. It gets its buffer here, and the case analysis is lifted for
# this session's repair alone. Later stages read it again from the SDC.
set test_net [get_nets test_mode]
insert_buffer -buffer_cell sg13g2_buf_4 -net $test_net -buffer_name test_mode_buffer
unset_case_analysis [get_ports test_mode]
