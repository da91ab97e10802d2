source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

load_stage 3_scan {ss}
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

# spare groups go in before the chains are stitched, so that their flops join the nearest chain
if {$flow_config in $spare_configs} {
  source $::env(FLOW_DIR)/spares.tcl
}

# Scan chains are stitched by place: the flops are taken in bands of rows,
# west to east and back, and the path is cut into equal chains.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$y / $band}]
  set key [expr {$row % 2 == 0 ? $x : -$x}]
  lappend flops [list $row $key $inst]
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lappend order [lindex $entry 2]
}
set total [llength $order]
if {$total < $scan_chains} {
  error "only $total scan flops"
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lrange $order $first $last]

  # a chain must not end on the reset synchroniser, so its flops move to the head
  set moves 0
  while {[string match *u_sync* [[lindex $members end] getName]] && [incr moves] < [llength $members]} {
    set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
  }

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block $inst]
  }

  # the tie that held scan_out low gives way to a buffer from the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$port getNet]
  set loads 0
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  } else {
    $port disconnect
    set out_net [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $out_net
  }
  set last_inst [lindex $members end]
  set scan_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$scan_buffer findITerm A] connect $net
  [$scan_buffer findITerm Y] connect $out_net
  set box [$last_inst getBBox]
  $scan_buffer setLocation [$box xMin] [$box yMin]
  $scan_buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [$last_inst getName]"
}

# a flop with SI still open was left out of every chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "[$inst getName] is on no scan chain"
  }
}
global_connect

# legal before it is saved, so that the keep-out and tap checks read real rows
detailed_placement
check_placement

save_stage 4_global_place
write_verilog -remove_cells [list $tap_master] $build_dir/4_global_place.v
