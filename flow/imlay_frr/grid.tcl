# Top power grid

# Connect every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance
# The platform leaves them without one, which stops the grid's drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.147
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.147

# Build the core grid
# Rails and M5 and M6 straps follow the partition's own grid. The M9 straps are
# the block pins, since the bumps land on them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# Add M7 straps between the M6 straps and the mesh
# They run over the partitions too and meet the partitions' M6 supply pins by
# V6, which with V7 and V8 gives each pin its stack up to M9. A direct M6 to M9
# connection made pdngen cut the M8 mesh over every partition and then stop
# on the pieces left in the channels (PDN-0178, PDN-0179).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.6

# Build the mesh
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.6
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.6

# Connect the layers
# Cuts stand at a wider pitch than pdngen's default on V6 and V8, which breaks
# the kit's via spacing there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 supply pins to M7 straps at twice the core's density
# Each partition draws about 55 mA, and the core's M7 straps alone left it 1.3% of drop.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 5.3
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# Give the counter RAMs a dense grid of their own from M5 to M8
# Each RAM draws about 10 mA through its M4 pins, five times the plan's figure,
# and the core's M5 to M7 straps left 4.4% of drop there. Wide M5 straps at the
# pins' own pitch and M6 and M7 straps every 2.16 um carry it to the mesh.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid rams -layer M5 -width 0.504 -spacing 0.264 -pitch 1.536 -offset 0.3
add_pdn_stripe -grid rams -layer M6 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.4
add_pdn_stripe -grid rams -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid rams -layers {M7 M8}
