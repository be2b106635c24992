# M7 straps over the engines and the top logic, then the M8 and M9 mesh over the whole die
lassign $strap_m7 width pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
# V6 and V8 cuts at the kit's default pitch break the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the engines' M6 supply pins meet the M7 straps. The core's M5 and M6 straps keep 1 um off the
# engines, whose abstracts show real shapes in that band, so that no two via arrays meet on one pin.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells {pcl_engine} -halo {1.0 1.0 1.0 1.0}

# over the engines M7 is four times as dense as over the top logic. Each engine draws its
# 137.7 mW through the middle of its M6 pins in the drop analysis, and one strap a rail every
# 10.8 um left up to 5 um of M6 pin between the middle and the nearest via.
lassign $strap_m7_engine width pitch offset
add_pdn_stripe -grid engines -layer M7 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engines -layers {M7 M8}
