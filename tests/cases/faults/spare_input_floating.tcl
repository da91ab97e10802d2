# deliberate test bug: one input of a spare NAND left floating
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst spare_4_3_NAND2xp5_0]
if {$inst eq "NULL"} {
  error "no cell spare_4_3_NAND2xp5_0"
}
set tie [[$inst findITerm A] getNet]
$tie setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
$tie setDoNotTouch 1
write_db $::env(BAD_ODB)
