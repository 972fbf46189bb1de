# KIT
set platform $::env(PLATFORM_DIR)
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set vt_suffix {LVT L RVT R SLVT SL}
set vts $::env(VTS)
set threads 8               ;# every tool run

set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vts {
    set tag [dict get $vt_suffix $vt]
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz
                   SIMPLE_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
        lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list VT $vt _SS_ _FF_] $group]
    }
}

# Macro views as listed by the setup script from the installed kit.
source $::env(MACRO_LIST)

# SYNTHESIS
# Plain flops with Q only have no scan twin, and scan flops are swapped in after the floorplan.
# Latches, set-reset flops and the platform's weakest sizes stay out too.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DFFASRHQN* DHL* DLL* ICGx*DC*}
set clock_gate_cell ICGx1_ASAP7_75t_[dict get $vt_suffix [lindex $vts 0]]

# Repair keeps the same cells and adds no clock gates.
set dont_use [concat $synth_dont_use ICG*]

# FLOORPLAN
# Core area = (cell area + macro area) / utilization, at 3:2 with the long side east-west.
# With the architecture's estimate of 12,800 um2 of cells and 7,490 um2 of macros that is
# about 33,800 um2, near 226 x 151 um. The synthesized netlist of the RTL freeze gave the
# outline below, which stays fixed from then on.
set core_utilization 0.60
set core_aspect 1.5
set core_width 278.640
set core_height 185.760
set core_margin 2.16
set layout_grid 0.108      ;# common step of the site (0.054) and M3 pitch (0.036)
set row_grid 2.16          ;# common step of the rows (0.27) and M4 pitch (0.048)

# MACROS
# Sixteen banks a row, eight mirrored pairs (MY then R0) with their pin edges facing a channel.
set macro_halo 1.08
set bank_pair_gap 2.16     ;# between the back edges of neighbouring pairs
set bank_channel_min 6.48  ;# the channel between the pin edges holds two bank pipelines
set bank_region_utilization 0.55   ;# leaves room for the scan flops and repair
set bank_strip_min 4.32

# PINS
set west_pins {in_valid in_ready in_lane_valid* in_soft*}
set east_pins {dec_*}
set north_pins {psel penable pwrite paddr* pwdata* prdata* pready pslverr clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
set side_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set pin_corner_keepout 2.0    ;# from each end of the north edge

# ROUTING LAYERS
set min_signal_layer M2      ;# M1 carries the rails and cell pins
set max_signal_layer M7
# Clock nets stay on M4 and above, near the M5 values that the tree is built with. Routed from M2,
# they took the lower layers in the congested field and the tree's latency from 406 to 713 ps.
set min_clock_layer M4

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# Six core straps to a bank pair (34.776 um between the pairs' snapped origins). The offset puts a
# strap within 1.4 um of each end of the rails in the channels and of the core's side edges, where
# the rails would otherwise run up to 4.9 um past their last strap under the branches' clock buffers.
set m5_strap_pitch 5.796
set m5_strap_offset 0.092
set macro_m5_strap_pitch 2.16
set macro_grid_halo 0.54    ;# under the row halo, so the rails beside a macro still reach a strap
set mesh_width 1.6
set mesh_spacing 1.0        ;# wide-wire spacing for straps that span the block
set mesh_pitch 8.1          ;# keeps the stripes of the 16.2 um mesh, to which the bump file points
set mesh_via_rows 10        ;# M5 to M8 stacks, so their M6 and M7 pads stay within today's track use
set tap_distance 25

# SCAN
set scan_chains 16
set pclk_chains {15}      ;# chain 15 holds the pclk registers, the rest clk
set async_inputs {rst_n presetn}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# PLACEMENT
set place_density 0.70

# CLOCK TREE
# LVT buffers and M5 wire values for the tree, which runs over the macro rows on M5 and above.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L   ;# one a macro, for its two clock pins of 25 fF each
set macro_tap_buffer BUFx4_ASAP7_75t_L
set macro_feed_delay 100     ;# ps, first guess for both buffers of a macro's feed and their wires
set macro_clock_lead 10      ;# ps, aimed for ahead of the bank's earliest flop
set hold_margin 5           ;# ps over the SDC's hold uncertainty

# ROUTING
# Less capacity on the lower layers, which carry the cell pins and the follow-pins.
set route_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_threads $threads
# Fill of every Vt in use, since filler placement matches the implant of the cells beside a gap.
set filler_cells {}
foreach vt $vts {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${cell}_ASAP7_75t_[dict get $vt_suffix $vt]
    }
}
