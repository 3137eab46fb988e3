create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held low in functional operation, so the clock gates follow their enables and
# every scan flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# The partitions' timing views set no slew limit on their pins, while the cells
# behind them (input and output buffers, flip-flops) take at most the library's
# 320 ps. With the design's limit, a top wire into a partition pin, or a top load
# on a partition output, is held to it like any cell pin: unlimited, a scan input
# arrived at the tracker with 561 ps and the tracker's verdict outputs drove the
# lanes with up to 460 ps (global route of the top, estimated parasitics).
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports in_ready]
set_load 12 [get_ports {report_valid report_data[*]}]
set_load 8 [get_ports {reverify_valid reverify_data[*] scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress stream
set ingress [get_ports {in_valid in_slot[*] in_chunk[*] in_beat in_data[*]}]
set_input_delay {*}$outside -max 380 $ingress
set_input_delay {*}$outside -min 0 $ingress
set_output_delay {*}$outside -max 380 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# report stream
set_input_delay {*}$outside -max 515 [get_ports report_ready]
set_input_delay {*}$outside -min 0 [get_ports report_ready]
set_output_delay {*}$outside -max 515 [get_ports {report_valid report_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {report_valid report_data[*]}]

# re-verify stream
set_input_delay {*}$outside -max 425 [get_ports reverify_ready]
set_input_delay {*}$outside -min 0 [get_ports reverify_ready]
set_output_delay {*}$outside -max 425 [get_ports {reverify_valid reverify_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {reverify_valid reverify_data[*]}]

# reset and scan
set_input_delay {*}$outside -max 472 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -max 472 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
