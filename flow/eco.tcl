source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] hold_flavour.tcl]

# IN-PLACE TIMING ECO ON THE ROUTED DATABASE, FIRST SESSION: SETUP SWAPS
# The ECO changes cells only for another flavour of the same cell (RVT, LVT, SLVT, and SRAM for hold),
# whose layout, size and pins are the same, so nothing is legalised and no wire changes. This session
# chooses the setup swaps on extracted parasitics and writes them to a list, eco_hold.tcl adds the hold and
# slew swaps, and eco_apply.tcl makes them all on the routed database read afresh. This session's database is not kept, for two reasons: extract_parasitics drops the detailed
# router's patches (a database written after it had 16,729 M2 minimum-area markers in sign-off's routing
# check on release_attempt_4), and the resizer's swaps, made with the global router's incremental mode
# open, take their nets' wires (33 nets for 11 swaps on release_attempt_4), which odb's own swapMaster
# does not.
# The earlier form inserted buffers, legalised and rerouted the changed nets. Legalising with one site of
# padding moved cells far beyond the new ones (2,268 um in all for 374 hold buffers, with 2,001 cells
# resized by leakage recovery, since the kit's Liberty has no footprints for -match_cell_footprint), 3,577
# nets lost their wires, and the incremental detailed route of them reached a million violations. A new
# router session cannot route changed nets on the routed database either (DRT-1231), so hold is repaired
# by flavour swaps too, towards the slower SRAM flavour (eco_hold.tcl).

set_thread_count $::env(ROUTE_THREADS)
load_stage $build_dir/5_2_route.odb
read_hold_flavour_lef
set block [ord::get_db_block]

# EXTRACTION
# The SDC is read after the parasitics, since its port delays count from the register nearest the mean
# clock arrival, which it picks from the timing at hand.
read_extracted $build_dir/reports/5_3_eco_before.spef
read_mode func 1
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_tns

# CELL SNAPSHOT
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [cell_snapshot]

# SETUP
# Flavour swaps towards SLVT on paths short of ECO_SETUP_MARGIN ps. Sign-off's extraction and timer give
# a path a little less than this session does: on release_attempt_9 the ECO ended at +0.44 ps and sign-off
# found -0.098 ps at SS on in_valid to the inbound queue's write data (+1.68 against +1.6 ps on
# release_attempt_8). The resizer's callbacks into the global router need its
# incremental mode open while cells change.
global_route -start_incremental
# The resizer's flavour move can still take a cell up a size where no faster flavour is left: on
# release_attempt_11 it took fanout15984 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, which is wider and
# would overlap its routed neighbours. Such a cell goes back to its master and is held, and the repair runs
# again, three rounds at most; the check below still refuses any size change that remains.
proc sized_cells {before} {
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [lindex [dict get $before $name] 0]
    set new_master [[$inst getMaster] getName]
    if {[regsub {_(R|L|SL|SRAM)$} $master ""] ne [regsub {_(R|L|SL|SRAM)$} $new_master ""]} {
      lappend sized [list $name $master $new_master]
    }
  }
  return $sized
}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence "vt_swap" -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  set sized [sized_cells $before]
  if {![llength $sized]} break
  foreach item $sized {
    lassign $item name master new_master
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    set_dont_touch [get_cells $name]
    puts "ECO round $round: $name went from $master to $new_master, a size change; put back and held"
  }
}

puts "ECO after, func"
report_worst_slack -max
report_worst_slack -min

# THE LAYOUT IS UNCHANGED
# Every cell keeps its name, place and orientation, no cell comes or goes, and a changed master is the same
# cell in another flavour; anything else would leave wires that no longer fit.
set after [cell_snapshot]
if {[dict size $after] != [dict size $before]} {
  error "ECO: [dict size $before] cells before and [dict size $after] after"
}
set swapped 0
set swaps {}
dict for {name state} $before {
  if {![dict exists $after $name]} { error "ECO: cell $name is gone" }
  lassign $state master location orient
  lassign [dict get $after $name] new_master new_location new_orient
  if {$location ne $new_location || $orient ne $new_orient} { error "ECO: cell $name moved" }
  if {$master eq $new_master} continue
  if {[regsub {_(R|L|SL|SRAM)$} $master ""] ne [regsub {_(R|L|SL|SRAM)$} $new_master ""]} {
    error "ECO: cell $name changed from $master to $new_master, not a flavour of the same cell"
  }
  incr swapped
  lappend swaps [list $name $master $new_master]
}
puts "ECO $swapped cells swapped to another flavour, none moved or added"

# THE LIST
set out [open $build_dir/reports/5_3_eco_swaps.tsv w]
puts $out "# Flavour swaps chosen by flow/eco.tcl on extracted parasitics of 5_2_route.odb: cell, master before, after."
foreach swap $swaps { puts $out [join $swap \t] }
close $out
