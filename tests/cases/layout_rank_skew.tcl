read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# Three delay cells after the trunk buffer of rank B make it late against rank A.
set names [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] rank_b_clock_buffer*]
if {[llength $names] != 1} { error "expected one rank_b_clock_buffer, found: $names" }
set driver [$block findInst [lindex $names 0]]
lassign [$driver getLocation] x y
set net [[$driver findITerm Y] getNet]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
for {set index 0} {$index < 3} {incr index} {
  set delay [odb::dbInst_create $block $master rank_b_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block rank_b_delayed_$index]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed
  set net $delayed
}
write_db $::env(BAD_OUT)
