create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en is held high for the whole of a shift, so every clock gate is open and every scan
# flip-flop takes its scan input. The constant goes on the flip-flops' scan enables and not
# on the port: with its SE pin constant, OpenSTA disables the CLK to GCLK arc of the kit's
# clock gate, which would take every gated flip-flop out of the analysis. The clock gates'
# SE pins stay free, so their clocks pass whatever the enables do.
set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# The partitions' timing views set no slew limit on their pins, while the cells
# behind them (input and output buffers, flip-flops) take at most the library's
# 320 ps. With the design's limit, a top wire into a partition pin, or a top load
# on a partition output, is held to it like any cell pin: unlimited, a scan input
# arrived at the tracker with 561 ps and the tracker's verdict outputs drove the
# lanes with up to 460 ps (global route of the top, estimated parasitics).
set_max_transition 320 [current_design]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port, chains included
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
