# shift clock
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk]

# control clock
set ctrl_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *ctrl*gate*]
if {[llength $ctrl_gate] != 1} {
  error "expected one control clock gate, found [llength $ctrl_gate]"
}
# scan_en holds every clock gate open during shift, so the control clock is the core clock.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk_core \
  -divide_by 1 [get_pins -of_objects $ctrl_gate -filter "direction == output"]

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

# shift mode holds scan and test on
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The clock gates' test enables are held at 0, so that the clock passes every
# gate in the timer: with them at 1 by the case on scan_en, the timer passes no
# rising edge through an integrated clock gate and leaves every register
# behind it untimed. In the block scan_en holds the gates open during shift.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates] < 2} {
  error "expected the control clock gate and the lane gates, found [llength $clock_gates] clock gates"
}
set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]

# neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port gets 40% of the shift period outside the block
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]
set outside_budget [expr {0.4 * $shift_period}]

# core clock ports
set core_inputs [get_ports -filter "direction == input" {ctrl_phase rst_n road_* hit_* fit_* scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {road_* fit_* scan_out[*]}]
set_input_delay {*}$core_outside -max $outside_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $outside_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# control clock ports
set axi_inputs [get_ports -filter "direction == input" {ctrl_rst_n axi_*}]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$ctrl_outside -max $outside_budget $axi_inputs
set_input_delay {*}$ctrl_outside -min 0 $axi_inputs
set_output_delay {*}$ctrl_outside -max $outside_budget $axi_outputs
set_output_delay {*}$ctrl_outside -min 0 $axi_outputs
