source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/test_nets.tcl
source $flow_dir/spares.tcl

load_stage $build_dir/4_cts.odb
read_mode func 1
set block [ord::get_db_block]
# The tree is built: the spare flops are held from every repair too.
puts "SPARES [hold_spares 1] cells held"
report_control_tree
file delete {*}[glob -nocomplain $build_dir/reports/5_1_congestion*.rpt]

# ROW ORIENTATION
# The incremental legaliser leaves a new cell in the orientation that the resizer gave it, R0, even in an
# MX row: 35 cells of release_attempt_7 sat upside down, their supply pins on the other rail, which gave
# sign-off 70 supply pins cut off from the grid and VDD to VSS shorts. Each cell takes its row's
# orientation, mirrored in x where it was.
proc orient_to_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] { dict set rows [lindex [$row getOrigin] 1] [$row getOrient] }
  set turned 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set y [lindex [$inst getLocation] 1]
    if {![dict exists $rows $y]} continue
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    if {[dict get $rows $y] eq "R0"} {
      set orient [expr {$mirrored ? "MY" : "R0"}]
    } else {
      set orient [expr {$mirrored ? "R180" : "MX"}]
    }
    if {[$inst getOrient] ne $orient} {
      $inst setLocationOrient $orient
      incr turned
    }
  }
  return $turned
}

# GLOBAL ROUTE
# Signals use M2 to M7 and the trees M4 to M7. Part of each layer's tracks is held back for the
# detailed router's pin access and the power grid's vias.
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
# Overflow is allowed here so that the stage always leaves a database and a congestion map to read.
# Detailed routing refuses a database whose last map is not empty.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose \
  -allow_congestion

# REPAIR ON ROUTED PARASITICS
# The SDC is read again on these parasitics: its port delays count from the register nearest the mean
# clock arrival, which it picks from the timing at hand, and the database came without parasitics.
estimate_parasitics -global_routing
read_mode func 1
set_max_fanout $::env(MAX_FANOUT) [current_design]
# The test controls stay held in this stage's repairs: their nets were repaired at the tree stage with a
# margin for the routed wires (flow/test_nets.tcl), and this stage's estimates overstate their slew.
repair_design
# Each repair's new and resized cells are legalised incrementally, which leaves every other cell where it
# is. A plain legalisation with padding after the stage's last repairs moved cells by 1,163 um in all (up
# to 15.9 um) and took setup from +10.03 to -38.50 ps and hold from +3.4 to -11.04 ps at the stage's end
# (release_attempt_5); legalised incrementally the stage ends at +10.38 and +2.90 ps
# (closure_grt_incremental).
global_route -start_incremental
detailed_placement -incremental
puts "ROW ORIENTATION [orient_to_rows] cells turned"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
source $flow_dir/inbound.tcl
hold_front_fixed
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
release_front
global_route -start_incremental
detailed_placement -incremental
puts "ROW ORIENTATION [orient_to_rows] cells turned"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_hold.rpt -allow_congestion

# SETUP AFTER HOLD
# Legalising the repairs and routing them again moved wires under paths that setup repair had just met:
# closure_ranks_grt ended at -134.1 ps after +0.08 ps. Setup is repaired once more on the new routes.
# The routed database came out 19 ps short of setup where this stage ended at -0.22 ps, and with 179 pins
# over the slew limit at SS where it left none (release_attempt_4): the detailed router's wires are longer
# and slower than these estimates. The last repairs keep margins against both: slew and capacitance
# 20 % below their limits, including the hold buffers' nets, and setup SETUP_MARGIN ps.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# SCAN LINK HOLD
# Each scan input whose hold slack is below SCAN_HOLD_MARGIN ps gets a buffer beside its flop, at most
# twice; the repair below then takes every path to HOLD_MARGIN. The margin is larger than the repair's,
# since a scan link has no cell that the routed database's ECO could swap (flow/config.mk).
proc scan_link_slacks {margin} {
  set low {}
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
    lappend low [list $pin $slack]
  }
  return $low
}

proc scan_link_buffers {margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach item [scan_link_slacks $margin] {
    lassign $item pin
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[[$inst findITerm SI] getNet] isDoNotTouch]} {
      puts "SCAN LINK HOLD [get_full_name $pin] is on a held net, left at [format %.2f [lindex $item 1]] ps"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -load_pins $pin -buffer_cell $::env(SCAN_HOLD_BUFFER) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_hold -net_name scan_hold
    incr buffered
  }
  return $buffered
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  puts "SCAN LINK HOLD round $round: [scan_link_buffers $::env(SCAN_HOLD_MARGIN)] scan inputs below\
    $::env(SCAN_HOLD_MARGIN) ps buffered"
}

# Hold again, last: the setup repair above speeds short paths too. In a trial of this stage with the hold
# repair before it alone (closure_gates_grt), hold went from +3.2 ps after its repair to -4.98 ps at the
# stage's end. The hold repair does not take setup below zero. A 10 ps margin here instead of HOLD_MARGIN
# left the first hold repair at -15.24 ps with RSZ-0064 after 4 buffers (closure_gates_grt_margin).
hold_front_fixed
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
release_front
global_route -start_incremental
detailed_placement -incremental
puts "ROW ORIENTATION [orient_to_rows] cells turned"
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt -allow_congestion

# TIMING AFTER LEGALISATION
# The legaliser may still move a new cell some way, and the routes change under it. In one trial of this
# stage it moved one by 18 um and hold went from +3.0 ps after its repair to -7.50 ps (scan_enable_gates);
# in another it moved one by 16.5 um and setup went from +10.05 to -5.90 ps (clock_leaves). Setup and then
# hold are repaired again on the legalised routes while either misses, three times at most. Scan links
# that fell below SCAN_HOLD_MARGIN on the legalised routes get a buffer too, so that every short link has
# a cell that the routed database's ECO can swap: in a trial of this stage from release_attempt_11's
# placement the first pass buffered 333 links, and 70 were below 12 ps at the stage's end, down to 3.60 ps
# (scan_link_hold).
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  set low_links [llength [scan_link_slacks $::env(SCAN_HOLD_MARGIN)]]
  puts [format "TIMING AFTER LEGALISATION round %d: setup %.2f ps, hold %.2f ps, %d scan inputs below %s ps" \
    $round [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $low_links $::env(SCAN_HOLD_MARGIN)]
  if {$setup_slack >= 0 && $hold_slack >= 0 && ($low_links == 0 || $round > 2) || $round == 4} break
  if {$setup_slack < 0} { repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 }
  if {$round <= 2} {
    puts "SCAN LINK HOLD after legalisation: [scan_link_buffers $::env(SCAN_HOLD_MARGIN)] scan inputs buffered"
  }
  hold_front_fixed
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  release_front
  global_route -start_incremental
  detailed_placement -incremental
  puts "ROW ORIENTATION [orient_to_rows] cells turned"
  global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_timing.rpt -allow_congestion
}
# The incremental legaliser places new and resized cells without moving the rest, and may leave a few
# of them closer than the padding; legality is checked without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set low [lsort -real -index 1 [scan_link_slacks $::env(SCAN_HOLD_MARGIN)]]
puts [format "SCAN LINK HOLD at the stage's end: %d scan inputs below %s ps, worst %.2f ps" [llength $low] \
  $::env(SCAN_HOLD_MARGIN) [expr {[llength $low] ? [lindex $low 0 1] : $::env(SCAN_HOLD_MARGIN)}]]
report_control_tree
write_db $build_dir/5_1_grt.odb
