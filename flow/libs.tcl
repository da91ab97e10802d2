proc read_technology {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $::sram_lef
}

# corner names: ss, tt, ff
proc read_libraries {corners} {
  set process [dict create ss SS tt TT ff FF]
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [dict get $process $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $::platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $::sram_lib
  }
  source $::platform_dir/liberty_suppressions.tcl
}

proc set_parasitic_model {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc load_stage {name corners} {
  read_libraries $corners
  read_db $::build_dir/$name.odb
  # the constraints carry the clock, port budgets and OCV derates
  read_sdc $::env(SDC)
  set_parasitic_model
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# positive and negative edge flops and their scan twins, same drive and threshold
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    return "SDF${edge}x${drive}_ASAP7_75t_$vt"
  }
  return ""
}
