# kit
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set sram_master fakeregfile_128x64
set sram_lef $::env(SRAM_LEF)
set sram_lib $::env(SRAM_LIB)
set vt_tags {L R SL}

# floorplan
set utilization 0.48
# Core outlines by top: cpr's fixed at RTL freeze, cpr16's and cpr20's after
# their trial placement, tree and drop. A top without one takes its core from
# its netlist at the starting utilization.
set frozen_cores {
  cpr {167.670 112.050}
  cpr16 {192.672 128.250}
  cpr20 {214.218 142.830}
}
if {[dict exists $frozen_cores $::env(TOP)]} {
  set frozen_core [dict get $frozen_cores $::env(TOP)]
}
set core_margin 0.54
set aspect 1.5
set sram_area 280.9
# a multiple of both the row height and the M4 track pitch, so the SRAM pins sit on tracks
set sram_y 8.64
set sram_halo 1.08
# back to back, the macros keep a gap wider than the M1 to M3 spacing between their obstructions
set sram_gap 0.05
set m5_track_pitch 0.048
set m5_track_offset 0.012
set tap_pitch 25.0
set lane_pin_layer M5
set phase_pin_layer M5
set east_pin_layer M4
set east_pin_pitch 0.96
set east_pin_start 1.0

# power grid
set rail_width 0.018
set core_m5_pitch 5.4
set sram_m5_pitch 1.08
set core_m6_pitch 5.4
# The mesh spreads each couple's bump current over the SRAM band, where the
# grid bumps give way to the couple bumps. At 16 subcarriers the couples stand
# 48 um apart, and the straps take M8's widest shape to hold the drop at SS.
set mesh_widths {
  cpr 1.6
  cpr16 2.0
  cpr20 2.0
}
set mesh_width [dict get $mesh_widths $::env(TOP)]
set mesh_pitch 10.8
# M9 straps of the mesh, by configuration. At 833 ps the channels beside the
# couples draw more current, and M8 already has its widest shape, so the M9
# straps stand closer: 6.0 um a pair keeps the 1.0 um that the kit asks
# between straps of 1 um and wider, and each bump covers more straps of its
# net. Configurations not named keep the M8 pitch. cpr20 starts from the
# spare layout's grid.
set m9_pitches {
  cpr16_1200 6.0
  cpr16_1200_spare 6.0
  cpr20 6.0
}
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : ""}]
set m9_pitch [expr {[dict exists $m9_pitches $flow_config] ? [dict get $m9_pitches $flow_config] : $mesh_pitch}]
# M8 straps sit midway between the M6 pairs, clear of the stacked vias' M6 pads
set mesh_m8_offset 2.749
set stack_cut_pitch 0.078
set stack_cut_rows 7
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement and repair
set signal_layers M2-M7
set clock_layers M6-M7
set place_density 0.62
set scan_chains 8
set scan_band_height 4.32
# ps of hold slack kept in hand at FF, for timing of the block in its parent
set hold_margin 5

# spare cells
# A group is one row of the smallest RVT cells, since a metal-only change
# cannot resize or swap a cell. Groups stand on an array of columns and rows
# over the standard-cell area, and an array site inside an SRAM or its halo
# is left out. The first row lies in the lane band south of the couples.
set spare_configs {cpr16_1200_spare cpr20}
set spare_cells {
  SDFHx1 TIELOx1 INVx1 INVx1 BUFx2 NOR2xp33 NOR2xp33 OR2x2 OAI22xp5
  NAND2xp5 NAND2xp5 AND2x2 AOI22xp5 XOR2xp5 TIEHIx1 SDFHx1
}
set spare_vt R
set spare_row_pitch 20.0
# array columns and the groups that they give, by top
set spare_arrays {
  cpr16 {10 66}
  cpr20 {11 83}
}
if {[dict exists $spare_arrays $::env(TOP)]} {
  lassign [dict get $spare_arrays $::env(TOP)] spare_columns spare_groups
}
# largest distance from a standard cell's centre to a group's centre
set spare_reach 25.0
# units that most functional changes touch, each with a group among its registers
set spare_units {u_cfg u_regs u_loop}

# clock tree
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# routing
set pin_layers M2-M5
set upper_layers M6-M7
set pin_layer_adjustment 0.25
# ps of setup slack on the global route below which detailed routing does not start
set route_start_slack -10
set upper_layer_adjustment 0.10
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# static drop
set supply_volts 0.70
set activity 0.2
set sram_power 0.003
set bump_pitch 50.0
set bump_size 16.0
