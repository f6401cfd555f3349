source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl

load_stage $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_mode func

# The platform estimates clock wires at the resistance of the lower layers; the trees run on M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well ahead of the registers that
# launch into them and capture from them. Their clock pins leave the net here and join a leaf of the
# register tree of the same gate once the trees are built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# FABRIC TRUNKS
# One buffer at the fabric_clk pin drives a trunk to a buffer at the centre of each rank. The rank
# regions lie about the same distance from the pin, so both trunks are alike, and the few other fabric
# flops (the reset synchroniser) join the nearer rank.
proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set fabric_pin [lindex [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBoxes] 0]
lassign [centre $fabric_pin] pin_x pin_y
set core [$block getCoreArea]
set root_location [list [expr {$pin_x / double($dbu)}] [expr {([$core yMin] / double($dbu)) + 1.0}]]
insert_buffer -net fabric_clk -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -location $root_location \
  -buffer_name fabric_clock_root -net_name fabric_clock_trunk

set rank_centres {}
foreach name {rank_a rank_b} {
  dict set rank_centres $name [centre [lindex [[$block findRegion $name] getBoundaries] 0]]
}
# insert_buffer numbers the buffers and nets that it makes, so each net is found from its loads.
set root [[lindex [[[$block findBTerm fabric_clk] getNet] getITerms] 0] getInst]
set trunk [[$root findITerm Y] getNet]
set rank_pins {rank_a {} rank_b {}}
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    set rank [$group getName]
  } else {
    lassign [$inst getLocation] x y
    set rank rank_a
    set nearest 1e30
    dict for {name point} $rank_centres {
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set rank $name
      }
    }
  }
  dict lappend rank_pins $rank [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}
foreach name {rank_a rank_b} {
  lassign [dict get $rank_centres $name] x y
  insert_buffer -net [$trunk getName] -load_pins [dict get $rank_pins $name] -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${name}_clock_buffer -net_name ${name}_clock
  set member [lindex [[$block findGroup $name] getInsts] 0]
  dict set rank_nets $name [[[$member findITerm CLK] getNet] getName]
  puts "FABRIC $name: [llength [dict get $rank_pins $name]] clock pins on [dict get $rank_nets $name]"
}

# CLOCK TREES
# The trunk buffers are of a cell that the tree builder does not use, so it takes the trunk and each
# rank net as clock nets of their own, and balances the two ranks below the trunk.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) -sink_clustering_enable \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin joins the leaf net, under the gate that it had, whose buffer stands nearest.
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend leaves {*}[leaf_nets $output] }
    } elseif {[is_flop $inst]} {
      incr flops
    }
  }
  if {$flops} { lappend leaves $net }
  return $leaves
}

foreach item $sram_pins {
  lassign $item iterm name
  set net [$block findNet $name]
  set best $net
  set nearest 1e30
  lassign [centre [[$iterm getInst] getBBox]] x y
  foreach leaf [leaf_nets $net] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $leaf
    }
  }
  $iterm connect $best
  puts "SRAM [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREES
# Port delays now count from the registers' mean clock arrival, so the SDC is read again.
read_mode func 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# CLOCK REPORTS
# Skew and insertion delay by corner, and the ring ranks' mean arrival against the mean of both.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $build_dir/reports/4_cts_clocks.txt w]
foreach corner $::env(CORNERS) {
  foreach command [list "report_clock_latency -scenes $corner" "report_clock_skew -setup -scenes $corner"] {
    tee -variable text -quiet $command
    puts $out "$corner: $command\n$text"
  }
}
set arrivals {}
foreach name {rank_a rank_b} {
  foreach inst [[$block findGroup $name] getInsts] {
    dict lappend arrivals $name [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set fabric_mean [mean [concat {*}[dict values $arrivals]]]
dict for {name values} $arrivals {
  puts $out [format "fabric_clk %s: %d flops, arrival %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the mean of both ranks" \
    $name [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
    [expr {[mean $values] - $fabric_mean}]]
}
close $out

write_db $build_dir/4_cts.odb
