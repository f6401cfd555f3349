proc unrouted_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend found [$net getName] }
  }
  return $found
}

# Parasitics of the loaded corner, written to spef and annotated. ASAP7 has one set of extraction rules, so
# every corner is extracted with the same rules. An estimate from placement serves only trials on an
# unrouted database, and says so.
proc layout_parasitics {spef} {
  switch $::env(LAYOUT_PARASITICS) {
    extract {
      if {$spef eq ""} { error "extracted parasitics need a SPEF file to go through" }
      set unrouted [unrouted_nets]
      if {[llength $unrouted]} {
        error "[llength $unrouted] signal nets have no wires (first [lindex $unrouted 0]): extraction needs the routed database"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
      write_spef $spef
      read_spef $spef
    }
    estimate {
      puts "WARNING: parasitics estimated from placement, not extracted"
      set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
      estimate_parasitics -placement {*}[expr {$spef eq "" ? "" : [list -spef_file $spef]}]
    }
    default {
      error "LAYOUT_PARASITICS is $::env(LAYOUT_PARASITICS), expected extract or estimate"
    }
  }
}
