# SWAP
# A DFFHQN becomes the SDFH of the same drive and flavour, which keeps QN and adds SE and SI.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} { return "" }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
}

# The reset synchronisers stay plain flops: test_mode bypasses them and a scanned first stage
# would capture an asynchronous pin.
proc scan_swap {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "" || [in_module [$inst getName] ppe_reset_sync]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $enable
    incr swapped
  }
  puts "SCAN swapped $swapped flops to SDFH"
}

# CLOCK OF A FLOP
# Follows the clock pin's net back through gates and buffers to the clock port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

# STITCH
# Chains run through placed flops in a serpentine of 10 um strips, so that each link is short.
proc serpentine {insts} {
  set strip [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $strip}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc split_even {items parts} {
  set groups {}
  set total [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $total / $parts}] [expr {($part + 1) * $total / $parts - 1}]]
  }
  return $groups
}

proc by_coordinate {insts index} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] $index] $inst}]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

# Core flops split into columns of two tiles each, west to east; fabric flops west and east.
proc scan_partition {insts chains} {
  if {$chains % 2} { error "scan chains come in pairs of tiles, $chains asked for" }
  set tiles {}
  foreach column [split_even [by_coordinate $insts 0] [expr {$chains / 2}]] {
    lappend tiles {*}[split_even [by_coordinate $column 1] 2]
  }
  return $tiles
}

# The RTL ties scan_out low: the tie and any buffer after it go, and the chain's last QN
# takes over the port.
proc free_port {port} {
  set tied [$port getNet]
  set driver [net_driver $tied]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set input [lindex [signal_iterms $inst in] 0]
    set source [expr {$input eq "" ? "" : [$input getNet]}]
    odb::dbInst_destroy $inst
    set driver ""
    if {$source ne "" && [llength [$source getITerms]] == 1 && [llength [$source getBTerms]] == 0} {
      set driver [net_driver $source]
      odb::dbNet_destroy $source
    }
  }
  $port disconnect
  odb::dbNet_destroy $tied
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict lappend flops [flop_clock $inst] $inst }
  }
  foreach clock [dict keys $flops] {
    if {$clock ni {core_clk fabric_clk}} { error "scan flops on clock '$clock'" }
  }
  set chains [concat [scan_partition [dict get $flops core_clk] $::env(SCAN_CHAINS_CORE)] \
                     [scan_partition [dict get $flops fabric_clk] $::env(SCAN_CHAINS_FABRIC)]]

  set record [open $::build_dir/scan_chains_placed.tsv w]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [serpentine [lindex $chains $chain]]
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block [$input getName]] }
    set previous [$input getNet]
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $record "$chain\t$position\t[$inst getName]\t[flop_clock $inst]"
      incr position
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    free_port $port
    $port connect $previous
    puts "SCAN chain $chain: [llength $order] flops"
  }
  close $record
}

# REORDER
# After the clock tree each chain keeps its flops but visits them leaf by leaf, in the order in which
# the leaves first appear along the placed chain. Links then cross between leaves, and the skew that a
# direct QN to SI link must cover, only where a leaf ends.
# The chain ends at the port, or at the input of the port's private buffers. A buffer whose output also
# feeds logic belongs to the function and stays where it is.
proc chain_sink {port} {
  set net [$port getNet]
  set consumer $port
  for {set step 0} {$step < 8} {incr step} {
    set driver [net_driver $net]
    if {$driver eq ""} { error "scan_out [$port getName] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} { return $consumer }
    if {![string match BUF* [[$inst getMaster] getName]]} { error "scan_out [$port getName] is driven by [$inst getName]" }
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {$sinks > 1} { return $consumer }
    set consumer [$inst findITerm A]
    set net [$consumer getNet]
  }
  error "scan_out [$port getName] is not driven from a flop"
}

proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
    if {[llength $loads]} return
    set driver [net_driver $net]
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_reorder {} {
  set block [ord::get_db_block]
  set chains {}
  set handle [open $::build_dir/scan_chains_placed.tsv]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] chain position name clock
    dict lappend chains $chain [$block findInst $name]
  }
  close $handle

  set record [open $::build_dir/scan_chains.tsv w]
  set links 0
  dict for {chain order} $chains {
    set leaves {}
    foreach inst $order { dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst }
    set reordered [concat {*}[dict values $leaves]]
    set input [[[lindex $order 0] findITerm SI] getNet]
    set output [chain_sink [$block findBTerm "scan_out\[$chain\]"]]

    set previous $input
    set position 0
    foreach inst $reordered {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      $si connect $previous
      if {$old ne $previous} { drop_dangling $old }
      set previous [[$inst findITerm QN] getNet]
      puts $record "$chain\t$position\t[$inst getName]\t[flop_clock $inst]"
      incr position
    }
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne $previous} { drop_dangling $old }
    incr links [expr {[dict size $leaves] - 1}]
  }
  close $record
  puts "SCAN reordered [dict size $chains] chains by clock leaf, $links links between leaves"
}
