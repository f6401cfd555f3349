# INBOUND DATA FRONT
# The queue's write data are in_header ANDed with in_valid, so that idle data stop at those gates. The
# nets from each in_header pin through its buffers to the gate are the front. Hold buffers on the front
# would toggle with idle data, so hold repair leaves the front alone and buffers behind the gates.
proc inbound_front {} {
  set block [ord::get_db_block]
  set nets {}
  set buffers {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set net [[$block findBTerm "in_header\[$bit\]"] getNet]
    while 1 {
      lappend nets $net
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[string match hold* [$inst getName]]} { lappend buffers $inst }
      set net [[$inst findITerm Y] getNet]
    }
  }
  return [list $nets $buffers]
}

proc hold_front_fixed {} {
  lassign [inbound_front] nets buffers
  set_dont_touch [lmap net $nets { get_nets [$net getName] }]
  return [llength $nets]
}

proc release_front {} {
  lassign [inbound_front] nets buffers
  unset_dont_touch [lmap net $nets { get_nets [$net getName] }]
}
