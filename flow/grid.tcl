source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

suppress_message ORD 2011
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M8 runs parallel to M6, so the mesh lands on the M5 straps through via
# stacks that leave M7 to the signals. The cut pitches keep the deck's via
# spacing, and the row limit keeps each stack's M6 pad within M6's widest
# shape (0.64 um), which the full 1.6 um strap crossing exceeds.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# denser M5 straps over the SRAMs, landing on their M4 supply bars; the
# SRAM current climbs from them straight to the mesh, so M6 keeps its pitch
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $sram_m5_pitch -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows

pdngen

# every supply pin on a net, every net in one piece
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_grid
