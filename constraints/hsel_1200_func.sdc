# core clock
set core_period 833
create_clock -name clk_core -period $core_period [get_ports clk]

# control clock
set ctrl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *ctrl*gate*]
if {[llength $ctrl_gate] != 1} {
  error "expected one control clock gate, found [llength $ctrl_gate]"
}
# The gate passes one core pulse in every two, so the control clock is that
# pulse repeated at twice the core period rather than a square wave.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk_core \
  -edges {1 2 5} [get_pins -of_objects $ctrl_gate -filter "direction == output"]

# margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# functional mode holds scan and test off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# roads
set road_inputs [get_ports {road_valid road_data[*]}]
set_input_delay {*}$core_outside -max 380 $road_inputs
set_input_delay {*}$core_outside -min 0 $road_inputs
set_output_delay {*}$core_outside -max 380 [get_ports road_ready]
set_output_delay {*}$core_outside -min 0 [get_ports road_ready]

# hits
set hit_inputs [get_ports {hit_valid hit_data[*]}]
set_input_delay {*}$core_outside -max 475 $hit_inputs
set_input_delay {*}$core_outside -min 0 $hit_inputs

# control phase, budgeted as the hits
set_input_delay {*}$core_outside -max 475 [get_ports ctrl_phase]
set_input_delay {*}$core_outside -min 0 [get_ports ctrl_phase]

# fitter
set_input_delay {*}$core_outside -max 430 [get_ports fit_ready]
set_input_delay {*}$core_outside -min 0 [get_ports fit_ready]
set fit_outputs [get_ports {fit_valid fit_last fit_data[*]}]
set_output_delay {*}$core_outside -max 430 $fit_outputs
set_output_delay {*}$core_outside -min 0 $fit_outputs

# control port
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctrl_outside -max 950 $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max 950 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs

# scan data
# The chains carry no data in this mode, but the ports keep the shift-mode
# share of the core period so that no scan pin is left unconstrained.
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# rst_n is asynchronous. With test_mode held 0 the synchronizer's bypass is
# closed, so the pin reaches only the D input of the first core reset
# synchronizer flop. The path is bounded to one core period, so that the pin
# is sampled at most one edge after it reaches the block. The shift mode opens
# the bypass and times the pin as an input of its own clock instead.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves a change near the edge, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# ctrl_rst_n likewise reaches only the D input of the first control reset
# synchronizer flop, and its path is bounded to one control period.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports ctrl_rst_n]
# The synchronizer resolves a change near the edge, so ctrl_rst_n has no hold check.
set_false_path -hold -from [get_ports ctrl_rst_n]
