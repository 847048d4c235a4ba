# The 1200 grade keeps the lane module through mapping and writes the netlist
# flat with each lane's path in its cell names, so that the layout can hold
# every cell of a lane, gates included, in that lane's region.
set_keep_hierarchy hsel_lane
source [file join [file dirname [info script]] synth.tcl]
write_netlist -flat -paths [lindex $argv 0]/hsel.v
