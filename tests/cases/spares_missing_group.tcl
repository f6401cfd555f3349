read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# The flow holds the spares and their tie nets, so the hold is lifted for the edit.
foreach net [$block getNets] {
  if {[string match spare_g01_* [$net getName]]} { $net setDoNotTouch 0 }
}

# Every cell of group 01 is removed, the ties too.
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_g01_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
if {$removed == 0} { error "no cell of group 01 found" }
puts "removed $removed cells of group 01"
write_db $::env(BAD_OUT)
