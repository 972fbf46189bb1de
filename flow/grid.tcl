source flow/settings.tcl
source flow/read_kit.tcl
read_db $flow_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps between the macro rows, and the M8/M9 mesh that forms the
# block's supply pins. M6 and M7 stay free for signals.
define_pdn_grid -name core -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays from M5 to M8 put V6 cuts 34 nm apart where the kit's rules ask for 45.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $mesh_via_rows
# The default via array between M8 and M9 breaks the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# M5 straps cross each macro's M4 supply pins and rise to the M8 mesh.
define_pdn_grid -name banks -macro -cells {fakeregfile_64x64} -halo $macro_grid_halo
add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $macro_m5_strap_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows $mesh_via_rows

pdngen

write_db $flow_dir/2_grid.odb
