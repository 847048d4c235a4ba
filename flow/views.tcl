source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
set views $results/views
file mkdir $views

# A timing model counts the drivers of the constraints into every arc, so the
# views are timed from a copy of the constraints without them.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text "" text
set view_sdc $views/$::env(DESIGN_NAME)_view.sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy

set ::clock_tree_built 1
load_design final $view_sdc
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef -corner $corner $results/final/$::env(DESIGN_NAME).spef

write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner \
  $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
