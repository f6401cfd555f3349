# SPARE CELLS
# Groups of unused gates and flops, so that a fix after hand-off can be made in metal and vias alone. The
# place stage adds them to the globally placed database, before its repairs and legalisation, so that the
# utilization after global placement keeps the meaning that the specification gives it; the place stage
# reports it with and without them. The group's cells, the sizes and the fix that each serves are given in
# the specification's floorplan section (Spare cells).
#
# Group NN holds spare_gNN_<type> for each type below, all RVT at drives that the flow already uses, and
# two tie cells, spare_gNN_tiehi and spare_gNN_tielo, on nets spare_gNN_hi and spare_gNN_lo. Every spare
# input is on one of the two, the flop's clock and data too, and every spare output is left open. The
# table SPARE_TABLE lists each group's anchor and why it stands there: on the regular grid, at a gap that
# the grid left, over the control logic, or in the ring band.

set spare_types {
  inv1  INVx1_ASAP7_75t_R    lo
  inv2  INVx2_ASAP7_75t_R    lo
  buf2  BUFx2_ASAP7_75t_R    lo
  buf4  BUFx4_ASAP7_75t_R    lo
  nand2 NAND2x1_ASAP7_75t_R  hi
  nor2  NOR2x1_ASAP7_75t_R   lo
  aoi22 AOI22x1_ASAP7_75t_R  lo
  oai22 OAI22x1_ASAP7_75t_R  hi
  xor2  XOR2x2_ASAP7_75t_R   lo
  xnor2 XNOR2x2_ASAP7_75t_R  lo
  ao22  AO22x1_ASAP7_75t_R   lo
  dff   DFFHQNx1_ASAP7_75t_R lo
}
set spare_ties {tiehi TIEHIx1_ASAP7_75t_R H hi tielo TIELOx1_ASAP7_75t_R L lo}

proc is_spare {inst} {
  return [string match spare_g* [$inst getName]]
}

# Cells that a spare serves: placed standard cells other than taps, fill, decap and the spares themselves.
proc spare_logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![$inst isPlaced]} continue
    lappend cells $inst
  }
  return $cells
}

proc spare_box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Areas closed to spares (dbu boxes): the macros with their halo and a micron more, and the full blockages
# of the floorplan, which keep the microcode channels and the strip above the banks free.
proc spare_closed_boxes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keep [expr {round(($::env(MACRO_HALO) + 1.0) * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $keep}] [expr {[$box yMin] - $keep}] \
      [expr {[$box xMax] + $keep}] [expr {[$box yMax] + $keep}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# A group stands on a spot SPARE_FOOTPRINT um wide and two rows high, inside the core by a micron.
proc spare_spot_open {x y boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set half [expr {round($::env(SPARE_FOOTPRINT) * $dbu / 2.0)}]
  set rim [expr {round(1.0 * $dbu)}]
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  set y0 [expr {$y - $rim}]
  set y1 [expr {$y + $rim}]
  if {$x0 < [$core xMin] + $rim || $x1 > [$core xMax] - $rim || $y0 < [$core yMin] + $rim || $y1 > [$core yMax] - $rim} {
    return 0
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

# The nearest open spot to (x, y) within reach um, on a 1 um lattice, or {} if none.
proc spare_nearest_open {x y reach boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[spare_spot_open $x $y $boxes]} { return [list $x $y] }
  for {set r 1} {$r <= $reach} {incr r} {
    for {set dx -$r} {$dx <= $r} {incr dx} {
      foreach dy [lsort -unique [list [expr {$r - abs($dx)}] [expr {abs($dx) - $r}]]] {
        set cx [expr {$x + $dx * $dbu}]
        set cy [expr {$y + $dy * $dbu}]
        if {[spare_spot_open $cx $cy $boxes]} { return [list $cx $cy] }
      }
    }
  }
  return {}
}

# Manhattan distance (dbu) from each cell to its nearest anchor, kept as a list parallel to the cells.
proc spare_update_distances {points distances x y} {
  set updated {}
  foreach point $points distance $distances {
    lassign $point px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    lappend updated [expr {$d < $distance ? $d : $distance}]
  }
  return $updated
}

# Anchors are added until every cell lies within reach um of one. Each new anchor serves the farthest cell:
# it stands at the centre of the cells out of reach that lie within reach of that one, which keeps the
# farthest cell within reach and takes the anchor into the gap rather than to its edge.
proc spare_fill_gaps {anchors_name points reach kind boxes} {
  upvar $anchors_name anchors
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set limit [expr {$reach * $dbu}]
  set distances [lrepeat [llength $points] 1e12]
  foreach anchor $anchors {
    lassign $anchor x y
    set distances [spare_update_distances $points $distances $x $y]
  }
  set added 0
  while {[llength $points]} {
    set worst -1
    set index 0
    foreach distance $distances {
      if {$distance > $worst} {
        set worst $distance
        set farthest $index
      }
      incr index
    }
    if {$worst <= $limit} break
    lassign [lindex $points $farthest] fx fy
    set sx 0.0
    set sy 0.0
    set count 0
    foreach point $points distance $distances {
      if {$distance <= $limit} continue
      lassign $point px py
      if {abs($px - $fx) + abs($py - $fy) > $limit} continue
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
      incr count
    }
    set x [expr {round($sx / $count)}]
    set y [expr {round($sy / $count)}]
    set spot [spare_nearest_open $x $y 8 $boxes]
    if {$spot eq {} || abs([lindex $spot 0] - $fx) + abs([lindex $spot 1] - $fy) > $limit} {
      set spot [spare_nearest_open $fx $fy [expr {$reach / 2}] $boxes]
    }
    if {$spot eq {} || abs([lindex $spot 0] - $fx) + abs([lindex $spot 1] - $fy) > $limit} {
      # The cell stands in a channel beside a macro with no open spot within reach: it is left to the
      # nearest group, and counted.
      lset distances $farthest -1
      incr ::spare_unreached
      continue
    }
    lassign $spot x y
    lappend anchors [list $x $y $kind]
    set distances [spare_update_distances $points $distances $x $y]
    incr added
  }
  return $added
}

proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "spares: [$inst getName] has no pin $pin" }
  $iterm connect $net
}

# One group at an anchor: the cells side by side on the anchor's row and the one above, from the anchor's
# x less half the footprint; the legaliser then takes them to free sites nearby.
proc spare_group_create {number x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tag [format "g%02d" $number]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set row0 [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  set nets [dict create]
  foreach {type master pin level} $::spare_ties {
    set net [odb::dbNet_create $block spare_${tag}_$level]
    dict set nets $level $net
  }
  set cells {}
  foreach {type master pin level} $::spare_ties {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${tag}_$type]
    spare_connect $inst $pin [dict get $nets $level]
    lappend cells $inst
  }
  foreach {type master level} $::spare_types {
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "spares: no master $master" }
    set inst [odb::dbInst_create $block $master_object spare_${tag}_$type]
    foreach mterm [$master_object getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
      spare_connect $inst [$mterm getName] [dict get $nets $level]
    }
    lappend cells $inst
  }
  # Two rows, each about half the group's width.
  set total 0
  foreach inst $cells { incr total [[$inst getMaster] getWidth] }
  set start [expr {$x - $total / 4}]
  set start [expr {[$core xMin] + (($start - [$core xMin]) / $site_width) * $site_width}]
  set cx $start
  set row $row0
  foreach inst $cells {
    if {$row == $row0 && $cx - $start >= $total / 2} {
      set cx $start
      set row [expr {$row0 + $row_height}]
    }
    $inst setLocation $cx $row
    $inst setPlacementStatus PLACED
    set cx [expr {$cx + [[$inst getMaster] getWidth]}]
  }
  return $cells
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes [spare_closed_boxes]
  set cells [spare_logic_cells]
  set points [lmap inst $cells { spare_box_centre $inst }]

  # Regular grid: rows SPARE_PITCH um apart from the core's south edge, a group every two pitches along each
  # row from its west edge, and each row offset by a pitch from the one below. Every point of the core then
  # lies within one pitch (Manhattan) of a grid point, the fewest groups for that reach. A point on a closed
  # area or the core's rim moves to the nearest open spot within a third of the pitch, or is dropped.
  set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
  set anchors {}
  set row 0
  for {set y [$core yMin]} {$y <= [$core yMax]} {set y [expr {$y + $pitch}]} {
    set x0 [expr {[$core xMin] + ($row % 2) * $pitch}]
    for {set x $x0} {$x <= [$core xMax]} {set x [expr {$x + 2 * $pitch}]} {
      set spot [spare_nearest_open $x $y [expr {$::env(SPARE_PITCH) / 3}] $boxes]
      if {$spot ne {}} { lappend anchors [list {*}$spot grid] }
    }
    incr row
  }
  set grid [llength $anchors]

  # Ring band: two groups on the inner side of each rank, a quarter and three quarters up its height, for
  # the ranks' flops and the repeaters between them.
  foreach name {rank_a rank_b} {
    if {[$block findGroup $name] eq "NULL"} { error "spares: no group $name" }
    lassign [rank_box $name] x0 y0 x1 y1
    set x [expr {$name eq "rank_a" ? $x1 + 3 * $dbu : $x0 - 3 * $dbu}]
    foreach share {0.25 0.75} {
      set spot [spare_nearest_open $x [expr {round($y0 + $share * ($y1 - $y0))}] 6 $boxes]
      if {$spot eq {}} { error "spares: no open spot beside $name" }
      lappend anchors [list {*}$spot ring]
    }
  }

  # Gaps: every logic cell within SPARE_REACH um of a group's anchor, where an open spot allows it.
  set ::spare_unreached 0
  set gaps [spare_fill_gaps anchors $points $::env(SPARE_REACH) gap $boxes]

  # Control logic: the sequencer, dispatch, the directory pipeline and the port registers along the north
  # and south edges, within SPARE_CONTROL_REACH um, since most late fixes are expected there.
  set edge [expr {$::env(SPARE_EDGE_BAND) * $dbu}]
  set control {}
  foreach inst $cells point $points {
    set name [$inst getName]
    lassign $point x y
    if {[regexp {^(execute\.sequencer|dispatch|directory)\.} $name] ||
        [is_flop $inst] && ($y < [$core yMin] + $edge || $y > [$core yMax] - $edge)} {
      lappend control $point
    }
  }
  set controls [spare_fill_gaps anchors $control $::env(SPARE_CONTROL_REACH) control $boxes]

  set table [open $::env(SPARE_TABLE) w]
  puts $table "# Spare groups of [$block getName], written by flow/spares.tcl at the place stage: group, anchor x and y (um), kind."
  set number 0
  set created 0
  foreach anchor $anchors {
    lassign $anchor x y kind
    set group_cells [spare_group_create $number $x $y]
    incr created [llength $group_cells]
    puts $table [format "g%02d\t%.2f\t%.2f\t%s" $number [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $kind]
    incr number
  }
  close $table
  puts [format "SPARES %d groups (%d grid, 4 ring, %d gap, %d control), %d cells with ties, for %d logic cells (%.2f %%); %d cells in channels beyond reach of an open spot" \
    $number $grid $gaps $controls $created [llength $cells] [expr {100.0 * $created / [llength $cells]}] $::spare_unreached]

  # The supply pins are connected first: global_connect passes over a held cell.
  global_connect
  # The gates and ties are held from every repair. The flops are left free until the tree is built, since
  # the tree builder stops on a held flop; the global route stage holds them.
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![is_flop_master [$inst getMaster]]} { $inst setDoNotTouch 1 }
  }
  foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} { $net setDoNotTouch 1 }
  }
}

proc is_flop_master {master} {
  return [regexp {^(DFF|SDFH|ASYNC_DFF)} [$master getName]]
}

# After the place stage's last legalisation the spares stay where they are: later legalisations treat
# them as fixed, and no repair moves them.
proc hold_spares {{flops 0}} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} { $inst setPlacementStatus FIRM }
    if {$flops} { $inst setDoNotTouch 1 }
    incr held
  }
  return $held
}

# Utilization as the specification counts it: standard cells without fill and decap, and macros, over the
# core.
proc utilization {{skip_spares 0}} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    if {$skip_spares && [is_spare $inst]} continue
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}
