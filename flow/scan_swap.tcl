source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

suppress_message ORD 2011
read_db $build_dir/2_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Every flop with a scan twin takes it in place. The twin keeps D, CLK and QN,
# SE goes to scan_en, and SI stays open until the chains are stitched by place.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] [$master getName]"
    }
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no cell $twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$twin has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped"
foreach line $kept {
  puts "scan swap: kept $line"
}
global_connect

save_stage 3_scan
