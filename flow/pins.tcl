# Track grids from the platform's make_tracks: {offset pitch} in um, from the die origin.
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set pin_depth 0.192

proc bus_bits {pattern} {
  set ports [get_ports $pattern]
  set keyed [lmap port $ports {
    set name [get_name $port]
    list [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}] $name
  }]
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

proc on_track {layer position} {
  lassign [dict get $::pin_tracks $layer] offset pitch
  return [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
}

proc layer_width {layer} {
  return [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# One pin a slot along a north or south edge, from x0 at the given pitch.
proc edge_row {names edge layer x0 pitch} {
  set y [expr {$edge eq "north" ? $::die_height - $::pin_depth / 2 : $::pin_depth / 2}]
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $layer $x] $y] \
      -pin_size [list [layer_width $layer] $::pin_depth]
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Spans in y (um) of the supply straps on a horizontal layer, widened by a clearance.
proc strap_spans {layer clearance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend spans [list [expr {[$box yMin] / double($dbu) - $clearance}] [expr {[$box yMax] / double($dbu) + $clearance}]]
      }
    }
  }
  return $spans
}

# West or east column on M4 and M6 together, each at two-track spacing, from y0 upwards. M6 slots
# beside the band's supply straps stay empty.
proc ring_column {names edge y0 y1} {
  set x [expr {$edge eq "west" ? $::pin_depth / 2 : $::die_width - $::pin_depth / 2}]
  set straps [strap_spans M6 0.1]
  set slots {}
  foreach layer {M4 M6} {
    lassign [dict get $::pin_tracks $layer] offset pitch
    for {set y [on_track $layer [expr {$y0 + $pitch}]]} {$y < $y1} {set y [expr {$y + 2 * $pitch}]} {
      set free 1
      if {$layer eq "M6"} {
        foreach span $straps {
          if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set free 0 }
        }
      }
      if {$free} { lappend slots [list $y $layer] }
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "$edge ring pins: [llength $names] pins, [llength $slots] slots between y $y0 and $y1"
  }
  foreach name $names slot [lrange $slots 0 [llength $names]-1] {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $::pin_depth [layer_width $layer]]
  }
}

# NORTH
# Inbound pins stand over the inbound queue macros, x 64 to 89 of the core, with the core clock
# and reset beside them.
set in_end [edge_row [concat in_valid in_ready [bus_bits {in_header[*]}]] north M5 [expr {$margin + 64.0}] 0.192]
edge_row {core_clk core_rst_n} north M5 [expr {$in_end + 0.768}] 0.96

# SOUTH
# Outbound pins stand under the egress macros, x 100 to 125, with the fabric clock, its reset and
# the test controls beside them; the scan chains take x 2 to 8.
edge_row [concat out_valid out_ready [bus_bits {out_header[*]}]] south M5 [expr {$margin + 100.0}] 0.192
edge_row {test_mode scan_en fabric_rst_n fabric_clk} south M5 [expr {$margin + 96.0}] 0.96
edge_row [concat [bus_bits {scan_in[*]}] [bus_bits {scan_out[*]}]] south M5 [expr {$margin + 2.0}] 0.192

# WEST AND EAST
# The ring segment enters west and leaves east inside the ring band.
ring_column [bus_bits {ring_in[*]}] west $margin [expr {$margin + $::env(RING_BAND_HEIGHT)}]
ring_column [bus_bits {ring_out[*]}] east $margin [expr {$margin + $::env(RING_BAND_HEIGHT)}]
