# A hold buffer on the in_valid port's net whose output drives nothing.
set block [ord::get_db_block]
set net [[$block findBTerm in_valid] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold999999]
set driver [lindex [$net getITerms] 0]
$buffer setLocation {*}[[$driver getInst] getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect [odb::dbNet_create $block hold_dangling]
