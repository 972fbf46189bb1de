source flow/settings.tcl
source flow/read_kit.tcl
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "10_eco"}]
read_db $flow_dir/$stage.odb
set views $flow_dir/views
file mkdir $views

# ABSTRACT, NETLIST AND CONSTRAINTS
write_abstract_lef -bloat_occupied_layers $views/gadag_rdm.lef
write_verilog $views/gadag_rdm.v
read_sdc $::env(SDC_FUNC)
write_sdc -no_timestamp $views/gadag_rdm.sdc
