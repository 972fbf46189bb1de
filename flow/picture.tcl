source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $flow_dir/$stage.def

# Placed: cells and macros only, so the bank channels and the band between the rows stay readable.
# Routed: the M3 and M4 wires too, which show where the router crowds, without the supply grid.
set wires [expr {$stage in {9_routed 10_eco_1 10_eco}}]
save_image -resolution 0.2 \
    -display_option {Layers/* false} \
    -display_option [list Layers/M3 $wires] -display_option [list Layers/M4 $wires] \
    -display_option {Instances/Physical/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $flow_dir/$stage.png
