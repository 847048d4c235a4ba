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
# M6 carries the current sideways below M8, so it runs at half the pitch of
# the 1.05 GHz grid.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(M6_STRAP_PITCH) -offset 0.513
# An M8 strap reaches as far as the last via onto it, so the M7 straps end
# where release 1.2's last ones do, and the M8 straps keep its length.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $top_pitch -offset 1.0 \
  -number_of_straps $::env(TOP_STRAPS)

# The M8 and M9 straps are the block's supply pins in the hand-off abstract,
# so both keep release 1.2's places, widths and nets exactly, and the grade's
# higher current is carried by the denser M7 straps below them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 1.0

# The M9 straps of each net stand closer than a 16 um bump pad is wide, so
# every pad has a strap of its net under it wherever the bump map falls.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $upper_pitch -offset 1.0

# The V6 and V8 arrays that pdngen makes by default break the deck's cut
# spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories by kind
set block [ord::get_db_block]
set memory_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $memory_cells} {
    lappend memory_cells [$master getName]
  }
}
set halo $::env(MACRO_HALO)

# A memory draws its current through its M4 supply pins, so M5 straps run
# over it at a fine pitch, to keep each pin's run to a via short.
define_pdn_grid -name memories -voltage_domains CORE -macro -halo $halo \
  -cells [lsearch -all -inline -not $memory_cells fakeregfile_128x64]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The hit buffers take 7.8 mW each in the power analysis, and the core grid
# has no M7 strap over some of them, which left their current a run of 4 um
# or more on M6. They get M7 straps of their own. With the grade's scaled
# memory power, two M6 straps a net over each buffer left its M5 straps runs
# of 11 um and the worst VSS drop of the block (3.20%), so M6 runs at 4.32 um
# over them. At 2.16 um the straps took a third of the M6 tracks that the hit
# inputs cross the west column on, and those inputs became the worst paths.
define_pdn_grid -name hit_buffers -voltage_domains CORE -macro -halo $halo -cells fakeregfile_128x64
add_pdn_stripe -grid hit_buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid hit_buffers -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid hit_buffers -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 0.5
add_pdn_connect -grid hit_buffers -layers {M4 M5}
add_pdn_connect -grid hit_buffers -layers {M5 M6}
add_pdn_connect -grid hit_buffers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid hit_buffers -layers {M7 M8}

pdngen
