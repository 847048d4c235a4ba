source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set spef $::env(HANDOFF_SIGNOFF)/parasitics/[string toupper $corner].spef

read_db $::env(HANDOFF_FINAL).odb

# The layout tool may time a gate's inputs as switching together, which sign-off
# does not. Its own settings come from the tools folder, so that the view is
# timed the way the block was signed off.
if {$::env(PNR_TIMER_SETTINGS) ne ""} {
  source $::env(PNR_TIMER_SETTINGS)
}

# A timing model counts the constraints' driving cells into every arc, the
# clock port's too, so the view is timed from a copy without them.
set source [open $::env(HANDOFF_MODE_SDC)]
set text [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $text "" text
set view_sdc $handoff/work/${design}_${view}_view.sdc
set copy [open $view_sdc w]
puts $copy $text
close $copy

# Parasitics go in ahead of the constraints, so that the port budgets see the
# tree, and again after them, since a load set later is timed wrongly until then.
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

write_timing_model -corner $corner -library_name ${design}_$view $handoff/work/${design}_${view}_underated.lib
