# tarberon_mce power grid: M1 and M2 rails in the spine, M7 straps over
# everything, an M8 and M9 mesh for power alone, and the slices' M6 pins
# joined from M7. M8 and M9 stripes at their 2.0 um maximum width every
# 7.2 um, and M7 every 5.4 um, hold the slices' drop from the bumps within the
# top's 1.7% share.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The port pins at the spine's south end use M5, so the spine's cells reach
# M7 through stacked vias and the grid has no M5 straps.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
# One cut a layer from the M2 rails to M7: a stack of the strap's full width
# leaves a 0.51 um bar across 14 M3 tracks under every strap, where the
# router cannot clear its last shorts.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 1
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Vias from M6 to M7 stand 80 nm apart, since the V6 spacing rule wants 45 nm
# between cuts where pdngen leaves 34.
define_pdn_grid -name slices -macro -cells mce_slice -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
