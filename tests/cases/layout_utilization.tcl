read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unconnected buffers worth 5 % of the core take utilization out of the floorplan's window.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set core [$block getCoreArea]
set each [expr {[$master getWidth] * [$master getHeight]}]
set count [expr {int(ceil(0.05 * [$core dx] * [$core dy] / $each))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master utilization_filler_$index]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added $count [$master getName], [format %.0f [expr {$count * $each / double($dbu * $dbu)}]] um2"
write_db $::env(BAD_OUT)
