# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, straps on M5 to M7 for the cells and the macros' M4 pins, and wide M8 and
# M9 straps that only carry power down from the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 carries the ring's wires and every wire that crosses a macro, so its straps are the narrow 0.16 um of
# the width table. At 0.288 um they took 12 % of M6, and global routing overflowed M6 over the east
# microcode bank.
set m6_width $::env(PDN_M6_WIDTH)
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
# A 10 um pitch, offset to the bump array, puts two straps of each net under every 16 um bump.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.34
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 0.34

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays between M6 and M7, and M8 and M9, break the cut spacing of the
# design rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAMs' supply pins run across them on M4 and meet the M5 straps above.
define_pdn_grid -name macros -macro -cells $::env(MACROS) -voltage_domains CORE \
  -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

# RING BAND
# The ring's pins and wires take most of the band's M6 tracks, so only every third M6 pair of the grid,
# from the second, runs through the band. Those pairs tie the band's M5 straps to M7 within 8 um, where
# otherwise their current would run up to 30 um along M5 to the first strap above the band. The
# obstructions between them only steer pdngen.
set m6_layer [[ord::get_db_tech] findLayer M6]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + round($::env(RING_BAND_HEIGHT) * $dbu)}]
set m6_pitch [expr {round(5.4 * $dbu)}]
set m6_first [expr {[$core yMin] + round((0.513 - $m6_width / 2) * $dbu)}]
set m6_span [expr {round((2 * $m6_width + 0.096) * $dbu)}]
set clearance [expr {round(0.3 * $dbu)}]
set keep_outs {}
set bottom [$core yMin]
for {set pair 1} {$m6_first + $pair * $m6_pitch + $m6_span < $band_top} {incr pair 3} {
  set strap [expr {$m6_first + $pair * $m6_pitch}]
  lappend keep_outs [odb::dbObstruction_create $block $m6_layer [$core xMin] $bottom [$core xMax] [expr {$strap - $clearance}]]
  set bottom [expr {$strap + $m6_span + $clearance}]
}
lappend keep_outs [odb::dbObstruction_create $block $m6_layer [$core xMin] $bottom [$core xMax] $band_top]
pdngen
foreach keep_out $keep_outs { odb::dbObstruction_destroy $keep_out }

# BUMPS
# Bumps lie on a 50 um grid from 25 um in at the south-west corner, VDD and VSS in a
# checkerboard. Each feeds the M9 straps of its net along their whole run under its 16 um pad,
# modelled as five feed points 3.2 um apart on each strap.
set pad_half 8.0
set feed_offsets {-6.4 -3.2 0.0 3.2 6.4}
set sources {VDD {} VSS {}}
for {set column 0} {25.0 + 50 * $column < $die_width} {incr column} {
  for {set row 0} {25.0 + 50 * $row < $die_height} {incr row} {
    set x [expr {25.0 + 50 * $column}]
    set y [expr {25.0 + 50 * $row}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) > $pad_half || $y < [$box yMin] / double($dbu) || $y > [$box yMax] / double($dbu)} continue
        foreach offset $feed_offsets {
          dict lappend sources $net [list M9 [format %.3f $centre] [format %.3f [expr {$y + $offset}]]]
        }
        incr found
      }
    }
    if {$found < 2} { error "$net bump at $x $y lands on $found M9 straps, two are needed" }
  }
}
set handle [open $build_dir/power_sources.toml w]
foreach net {VDD VSS} {
  set points [join [lmap point [dict get $sources $net] {format {["%s", %s, %s]} {*}$point}] ", "]
  puts $handle "sources.$net = \[$points\]"
}
close $handle
puts "BUMPS [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points, in $build_dir/power_sources.toml"
