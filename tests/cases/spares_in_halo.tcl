# A spare moved into a macro's halo: the check must find a spare in the keep-out.
read_db $::env(BAD_ODB)
set block [ord::get_db_block]
set spare [$block findInst spare_g00_inv1]
if {$spare eq "NULL"} { error "no spare_g00_inv1 in $::env(BAD_ODB)" }
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq {}} { error "no macro in $::env(BAD_ODB)" }
# One micron south of the macro's south-west corner, inside its 2 um halo.
set box [$macro getBBox]
set dbu [$block getDbUnitsPerMicron]
$spare setPlacementStatus PLACED
$spare setLocation [$box xMin] [expr {[$box yMin] - $dbu}]
$spare setPlacementStatus FIRM
puts "moved spare_g00_inv1 below [$macro getName]"
write_db $::env(BAD_OUT)
