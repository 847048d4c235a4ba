# The patch is timed again in place. It is synthesized for two thirds of the
# core period, since its counter meets wires, derates and the tree only there,
# and the hit port's lookup gets the little that the port budget leaves it.
create_clock -name clk_core -period 630 [get_ports clk]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 480 -clock clk_core [get_ports {hit_valid hit_flag* hit_layer*}]
set_output_delay 0 -clock clk_core [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
