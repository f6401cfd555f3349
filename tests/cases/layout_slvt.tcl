read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# Swap cells to their SLVT twins until just over a quarter of the instances are SLVT.
set instances 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr instances
  # The spare cells are held from changes, and count as instances only.
  if {[$inst isDoNotTouch]} continue
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL"} { lappend candidates [list $inst $twin] }
  } elseif {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set needed [expr {int(ceil(0.26 * $instances)) - $slvt}]
if {$needed > [llength $candidates]} { error "only [llength $candidates] cells have an SLVT twin, $needed needed" }
foreach item [lrange $candidates 0 [expr {$needed - 1}]] {
  lassign $item inst twin
  $inst swapMaster $twin
}
puts "swapped $needed of $instances instances to SLVT"
write_db $::env(BAD_OUT)
