# deliberate test bug: one spare group taken out, its two flops bridged out of their chain
read_db $::env(ODB)
set block [ord::get_db_block]
set group spare_4_3
foreach suffix {tie_low tie_high} {
  [$block findNet ${group}_$suffix] setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match ${group}_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_in [[$inst findITerm SI] getNet]
    set scan_out [[$inst findITerm QN] getNet]
    foreach iterm [$scan_out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $scan_in
      }
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed != 16} {
  error "$group had $removed cells"
}
foreach suffix {tie_low tie_high} {
  odb::dbNet_destroy [$block findNet ${group}_$suffix]
}
write_db $::env(BAD_ODB)
