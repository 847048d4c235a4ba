create_clock -name clk_core -period 952 [get_ports clk]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 380 [get_ports {road_valid road_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {road_valid road_data[*]}]
