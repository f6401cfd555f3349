source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/test_nets.tcl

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

# CLOCK GATES
# The RTL's gates are ICGx1, which takes over 100 ps and passes a 240 ps edge into the 15 fF of a subtree's
# first wire at SS. A stronger gate of the same family shortens every gated branch, and with it the
# delay that the tree builder adds to the ungated registers to balance them.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "CLOCK GATES $swapped swapped to $::env(CLOCK_GATE_CELL)"

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GATES AT THEIR SINKS
# The placer puts a gate near the logic of its enable, since its one output net to many clock pins weighs
# little; 80 of the 152 gates stood over 20 um, and up to 86 um, from their subtree's root buffer, which
# the tree builder puts among the sinks (release_attempt_4). That wire's routed delay is not what the
# tree's estimate balanced: one register file subtree root took 124 ps at FF behind its gate against
# 35 ps for its neighbour, and hold failed by 78 ps between them. Each gate moves to the centre of the
# bounding box of its sinks, inner gates first, so that it drives its subtree's root over a short wire.
# The enable wire grows instead; the enable comes from a register, and its net is repaired below.
proc gate_sinks_box {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} { return {} }
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $gate || ![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  return $box
}
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master && ![$inst isFixed]} { lappend gates $inst }
}
set gate_start {}
foreach gate $gates { dict set gate_start [$gate getName] [$gate getLocation] }
# Gates drive gates three deep at most, so each pass settles one level, innermost first.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach gate $gates {
    set box [gate_sinks_box $gate]
    if {$box eq {}} continue
    lassign $box x0 y0 x1 y1
    set master [$gate getMaster]
    $gate setLocation [expr {($x0 + $x1 - [$master getWidth]) / 2}] [expr {($y0 + $y1 - [$master getHeight]) / 2}]
  }
}
detailed_placement
set moved {}
foreach gate $gates {
  lassign [dict get $gate_start [$gate getName]] x0 y0
  lassign [$gate getLocation] x1 y1
  lappend moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}
puts [format "CLOCK GATES %d moved to their sinks, %.1f um on average, %.1f um at most" [llength $gates] \
  [expr {[tcl::mathop::+ {*}$moved] / max(1, [llength $moved])}] [tcl::mathfunc::max 0 {*}$moved]]

# SCAN ENABLE AT THE GATES
# The scan enable was buffered at placement, before the gates moved. The register file's gates now stand
# 35 to 45 um from the buffers that drive their SE pins, and on release_attempt_5's routed database those
# two nets (64 and 59 pins, 174 and 210 um) gave 33 of the 81 pins over the slew limit at SS, up to
# 0.424 ns, where the estimate had given 0.138 ns. The gates far from their SE driver get a buffer of
# their own at their centre.
set far_gates {}
foreach gate $gates {
  set net [[$gate findITerm SE] getNet]
  if {$net eq "NULL"} continue
  set driver {}
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq {}} continue
  lassign [centre [$gate getBBox]] gx gy
  lassign [centre [$driver getBBox]] dx dy
  if {abs($gx - $dx) + abs($gy - $dy) > $::env(SCAN_ENABLE_REACH) * $dbu} { dict lappend far_gates [$net getName] $gate }
}
set enable_buffers 0
dict for {net_name members} $far_gates {
  set xs {}
  set ys {}
  foreach gate $members {
    lassign [centre [$gate getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  insert_buffer -net $net_name -load_pins [lmap gate $members { get_pins [$gate getName]/SE }] \
    -buffer_cell $::env(SCAN_ENABLE_BUFFER) -location [list $x $y] -buffer_name gate_scan_enable_$enable_buffers \
    -net_name gate_scan_enable_net_$enable_buffers
  incr enable_buffers
}
puts "SCAN ENABLE $enable_buffers buffers at [tcl::mathop::+ 0 {*}[lmap {net members} $far_gates { llength $members }]] gates"
detailed_placement
estimate_parasitics -placement
repair_design_all_nets -slew_margin $::env(TEST_NET_SLEW_MARGIN)
detailed_placement

# ROOT BUFFERS
# Each clock pin drives one trunk buffer just inside the core, so that the port's BUFx2 sees a short wire
# and the tree starts from a sharp edge.
proc root_buffer {port name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [centre [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]] pin_x pin_y
  set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  insert_buffer -net $port -buffer_cell $::env(CLOCK_TRUNK_BUFFER) \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name ${name}_root \
    -net_name ${name}_trunk
}

root_buffer core_clk core_clock

# FABRIC TRUNKS
# The fabric_clk trunk runs to a buffer at the centre of each rank. The ranks lie about the same
# distance from the pin, so both trunks are alike, and the few other fabric flops (the reset synchroniser)
# join the nearer rank.
root_buffer fabric_clk fabric_clock

set rank_centres {}
foreach name {rank_a rank_b} {
  lassign [rank_box $name] x0 y0 x1 y1
  dict set rank_centres $name [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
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
  foreach member [[$block findGroup $name] getInsts] { if {[is_flop $member]} break }
  dict set rank_nets $name [[[$member findITerm CLK] getNet] getName]
  puts "FABRIC $name: [llength [dict get $rank_pins $name]] clock pins on [dict get $rank_nets $name]"
}

# CLOCK TREES
# The trunk buffers are of a cell that the tree builder does not use, so it takes the trunk and each
# rank net as clock nets of their own, and balances the two ranks below the trunk.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) -sink_clustering_enable \
  -repair_clock_nets

# The builder gives about 400 subtree roots double spacing. After the tree, global routing overflowed
# around the inbound queue and the microcode pins, where those nets run, and dropped the rule there by
# itself. Only the trunks keep it.
# Each gate's distance to the buffers that it drives after the tree.
set far 0
foreach gate $gates {
  lassign [centre [$gate getBBox]] gx gy
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [centre [[$iterm getInst] getBBox]] x y
    set far [expr {max($far, (abs($x - $gx) + abs($y - $gy)) / double($dbu))}]
  }
}
puts [format "CLOCK GATES drive their subtrees over %.1f um at most" $far]

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match *_trunk* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "CLOCK NETS $ndr_nets lose their non-default rule"

# LEAF BUFFERS AT THEIR SINKS
# The builder puts a buffer at its branch point, and one that falls on a macro is legalised at the macro's
# edge. A leaf of dispatch.slot[0].header_gate stood between the inbound queue's two macros, 25 um from its
# ten sinks beyond the east one, and its route went round that macro: 85.5 um of guides against a 30.3 um
# half-perimeter (release_attempt_7's global route), and on release_attempt_5 160.4 ps of clock-pin slew
# at TT against 60 ps. A leaf buffer farther than CLOCK_LEAF_REACH um from the centre of its sinks moves
# there; the wire from its parent grows instead, on the upper layers. The builder's dummy loads (clkload*,
# inverters that only add capacitance to balance a leaf) do not count towards the centre and move with
# their buffer: a leaf of four core reset flops and two register file gate enables kept its BUFx12f in
# the inbound queue's channel, 20 um from its sinks, because a dummy load was among them, and sign-off
# read 65.99 ps of clock-pin slew at TT on its eight pins (release_attempt_11).
set leaf_moves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set box {}
  set dummies {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} continue
    if {[string match clkload* [$sink getName]]} {
      lappend dummies $sink
      continue
    }
    if {![is_flop $sink]} {
      set box {}
      break
    }
    lassign [centre [$sink getBBox]] x y
    if {$box eq {}} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq {}} continue
  lassign $box x0 y0 x1 y1
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  lassign [centre [$inst getBBox]] bx by
  set distance [expr {(abs($bx - $cx) + abs($by - $cy)) / double($dbu)}]
  if {$distance <= $::env(CLOCK_LEAF_REACH)} continue
  set master [$inst getMaster]
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  foreach dummy $dummies {
    set dummy_master [$dummy getMaster]
    $dummy setLocation [expr {$cx - [$dummy_master getWidth] / 2}] [expr {$cy - [$dummy_master getHeight] / 2}]
  }
  lappend leaf_moves $distance
}
puts [format "CLOCK LEAVES %d moved to their sinks, %.1f um at most" [llength $leaf_moves] \
  [tcl::mathfunc::max 0 {*}$leaf_moves]]

detailed_placement
read_mode func 1
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin (25 fF) gets a buffer of its own beside the pin, driven from a net of its gate's
# tree, leaves and inner nets alike, that switches SRAM_CLOCK_LEAD ps plus the buffer's delay ahead of
# the mean register arrival. The macros need 50 ps of hold on every input and give their read data
# 218 ps after the edge, so an early clock serves both sides.
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend nets {*}[tree_nets $output] }
  }
  return $nets
}

set arrivals {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [flop_clock $inst] eq "core_clk"} {
    lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts [format "SRAM clock: mean register arrival %.1f ps over %d registers" $mean_arrival [llength $arrivals]]

# The inbound queue's write data come straight from the pins, with a minimum input delay of 0 from the
# mean arrival, and the macros need 50 ps of hold. Its macros are clocked earlier than the others, so
# that the hold comes from the clock instead of about eight buffers a bit. Both stay within the 5 % of
# the period around the mean arrival that a port register may take.
proc buffer_target {iterm} {
  set lead $::env(SRAM_CLOCK_LEAD)
  if {[string match inq.* [plain_name [[$iterm getInst] getName]]]} { set lead $::env(SRAM_CLOCK_LEAD_INBOUND) }
  return [expr {$::mean_arrival - $lead - $::env(SRAM_CLOCK_BUFFER_DELAY)}]
}

# Latencies are read before any SRAM joins, since each buffer added to a net slows it.
set candidates {}
foreach item $sram_pins {
  lassign $item iterm name
  if {[dict exists $candidates $name]} continue
  set found {}
  foreach net [tree_nets [$block findNet $name]] {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set latency [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    lappend found [list $net $latency [centre [[$driver getInst] getBBox]]]
  }
  dict set candidates $name $found
}

proc nearest_net {candidates x y target} {
  set best_cost 1e30
  foreach candidate $candidates {
    lassign $candidate net latency point
    set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    # A latency error counts as much as 4 um of extra wire.
    set cost [expr {4.0 * abs($latency - $target) + $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

set sram_buffers {}
foreach item $sram_pins {
  lassign $item iterm name
  lassign [centre [$iterm getBBox]] x y
  lassign [nearest_net [dict get $candidates $name] $x $y [buffer_target $iterm]] net latency
  $iterm connect $net
  lappend sram_buffers [list $iterm $name $x $y]
}
estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item iterm name x y
  insert_buffer -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -buffer_cell $::env(SRAM_CLOCK_BUFFER) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement
estimate_parasitics -placement

# The buffer's delay depends on its wire, so each input is chosen again with the delay measured.
foreach item $sram_buffers {
  lassign $item iterm name x y
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set buffer [[net_driver [$iterm getNet]] getInst]
  set input [$buffer findITerm A]
  set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
  lassign [nearest_net [dict get $candidates $name] $x $y [expr {[buffer_target $iterm] + $::env(SRAM_CLOCK_BUFFER_DELAY) - $delay}]] net
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement
foreach item $sram_buffers {
  lassign $item iterm
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set source [[[[net_driver [$iterm getNet]] getInst] findITerm A] getNet]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "SRAM %s from %s, clock at %.1f ps, %+.1f ps from the mean register arrival" [get_full_name $pin] \
    [$source getName] $arrival [expr {$arrival - $mean_arrival}]]
}

# SCAN ORDER
scan_reorder

# TIMING AFTER THE TREES
# Port delays count from the registers' mean clock arrival, so the SDC is read again with the SRAMs on.
read_mode func 1
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $flow_dir/inbound.tcl
hold_front_fixed
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
release_front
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
    if {![is_flop $inst]} continue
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

report_control_tree
write_db $build_dir/4_cts.odb
