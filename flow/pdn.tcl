# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set core_pitch $::env(CORE_STRAP_PITCH)
set upper_pitch $::env(UPPER_STRAP_PITCH)
set top_pitch $::env(TOP_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $upper_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_pitch -offset 1.0

# The hit buffer wall carries the densest macro power, so the M9 straps over
# it are doubled by a second set halfway between the first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wall_left {}
set wall_right {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    lappend wall_left [expr {[$box xMin] / double($dbu)}]
    lappend wall_right [expr {[$box xMax] / double($dbu)}]
  }
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set wall_offset [expr {1.0 + $top_pitch / 2}]
set first [expr {int(ceil(([tcl::mathfunc::min {*}$wall_left] - $core_left - $wall_offset) / $top_pitch))}]
set last [expr {int(floor(([tcl::mathfunc::max {*}$wall_right] - $core_left - $wall_offset - 4.8) / $top_pitch))}]
if {$last >= $first} {
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $top_pitch \
    -offset [expr {$wall_offset + $first * $top_pitch}] -number_of_straps [expr {$last - $first + 1}]
}

# The V6 and V8 arrays that pdngen makes by default break the deck's cut
# spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories join the M5 straps from their M4 supply pins
set memory_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memory_cells} {
    lappend memory_cells [$master getName]
  }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memory_cells -halo $::env(MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
