# Port drivers, loads and budgets

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

proc budget_ports {clock west_input south_input output args} {
  set outside [concat [at_mean_arrival $clock] $args]

  # West: sample stream in, return stream out
  set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast rsp_axis_tready}]
  set_input_delay {*}$outside -max $west_input $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set outputs [get_ports {s_axis_tready rsp_axis_tdata[*] rsp_axis_tvalid rsp_axis_tlast}]
  set_output_delay {*}$outside -max $output $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # East: sample to the DAC, supply code to the tracker
  set outputs [get_ports {m_axis_tdata[*] m_axis_tvalid et_code[*] et_valid}]
  set_output_delay {*}$outside -max $output $outputs
  set_output_delay {*}$outside -min 0 $outputs

  # South: observation receiver
  set inputs [get_ports {fb_tdata[*] fb_tvalid}]
  set_input_delay {*}$outside -max $south_input $inputs
  set_input_delay {*}$outside -min 0 $inputs

  # North: clock mode_sel and rst_n for the timer, which bounds them as asynchronous
  set inputs [get_ports {mode_sel rst_n}]
  set_input_delay -clock $clock {*}$args 0 $inputs
}
