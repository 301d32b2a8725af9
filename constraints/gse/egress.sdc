# egress stream
set egress_budget 400

set_input_delay {*}$core_outside -max $egress_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

set egress_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest* m_axis_tuser*}]
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
