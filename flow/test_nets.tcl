# REPAIRS OVER THE TEST CONTROLS' NETS
# The functional SDC holds scan_en and test_mode at 0, and repair_design passes over the nets that a
# constant drives. scan_en reaches every scan flop and clock gate through a tree that the place stage builds
# with the controls released. The tree stage moves its loads, and its repair releases the controls again
# (below), since sign-off judges slew in both modes.
#
# On release_attempt_9's routed database 83 pins at SS were over the slew limit, every one behind a BUFx2
# fanout buffer of that tree (worst gate_scan_enable_1216765/A, 0.3997 ns against 0.32 ns). Its worst net
# stood at 271.6 ps on the place stage's estimates, 339.2 ps on the tree stage's and 399.7 ps routed, a
# growth of 18 % from the tree stage to the routed wires (20 % on the next net, 287.3 to 343.3 ps). The
# global route stage's estimates overstate it: 4,694 pins over the limit there, 83 routed. release_attempt_10
# repaired the controls' nets at the global route stage too, which put 313 buffers into the tree among the
# densest rows and doubled detailed routing's time (22 to 33 iterations). So the tree stage repairs with
# the controls released and TEST_NET_SLEW_MARGIN % of slew in hand, which covers a growth of a third, and
# the global route stage holds the controls.
proc repair_design_all_nets {args} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  repair_design {*}$args
  set_case_analysis 0 $controls
}

# The scan enable's tree: buffers and inverters forward from the port, the loads at its ends and the worst
# slew at those loads (ps, over the session's corners, on the parasitics at hand), with the controls
# released for the count, since a held net carries no transition.
proc control_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets {*}[control_tree_nets [$output getNet]] }
    }
  }
  return $nets
}

proc pin_worst_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    if {[catch {get_property $pin $property} value] || $value eq ""} { error "test_nets: no $property on [get_full_name $pin]" }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc report_control_tree {} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  set block [ord::get_db_block]
  set nets [control_tree_nets [[$block findBTerm scan_en] getNet]]
  set buffers 0
  set loads 0
  set worst 0.0
  set worst_pin ""
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { incr buffers } else { incr loads }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [pin_worst_slew [get_pins $name]]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
  puts [format "SCAN ENABLE TREE %d buffers and inverters, %d loads, %d nets, worst slew %.1f ps at %s" \
    $buffers $loads [llength $nets] $worst $worst_pin]
  set_case_analysis 0 $controls
}
