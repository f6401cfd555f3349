set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
proc flavour_tag {flavour} {
  return [dict get {R RVT L LVT SL SLVT} $flavour]
}

proc cell_liberty {corner} {
  set letter [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach flavour $::env(VT_FLAVOURS) {
    set vt [flavour_tag $flavour]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $letter]
    }
  }
  return $files
}

proc read_libraries {corners} {
  source $::platform/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    # Cell Liberty first, so that the session works in ps and fF like the SDC.
    foreach file [cell_liberty $corner] { read_liberty -corner $corner $file }
    foreach macro $::env(MACROS) { read_liberty -corner $corner $::platform/lib/NLDM/$macro.lib }
  }
}

proc read_physical {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::env(VT_FLAVOURS) { read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach macro $::env(MACROS) { read_lef $::platform/lef/$macro.lef }
}

proc load_stage {odb {corners ""}} {
  if {$corners eq ""} { set corners $::env(CORNERS) }
  read_libraries $corners
  read_db $odb
  apply_settings
}

proc apply_settings {} {
  source $::platform/setRC.tcl
  foreach pattern $::env(DONT_USE_CELLS) { set_dont_use [get_lib_cells $pattern] }
  set_placement_padding -global -left $::env(DPL_PADDING) -right $::env(DPL_PADDING)
  # The ranks' fixed flops abut each other by design, so they take no padding.
  set flops {}
  foreach name {rank_a rank_b} {
    set group [[ord::get_db_block] findGroup $name]
    if {$group eq "NULL"} continue
    foreach inst [$group getInsts] { if {[is_flop $inst]} { lappend flops [sta::find_instance [$inst getName]] } }
  }
  if {[llength $flops]} { set_placement_padding -instances $flops -left 0 -right 0 }
  if {[[ord::get_db_block] getDieArea] ne "" && [llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  }
}

# EXTRACTED PARASITICS
# OpenRCX keeps what it extracts in the database; timing sees it only once it is read back as SPEF. A
# session that timed after extract_parasitics alone saw no wire at all: setup +72.95 ps and hold -93.9 ps
# on the release run's routed database, with the tree's arrivals of an unrouted design.
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# CONSTRAINTS
# After the clock tree the SDC is read again with clock_tree_built set, so that the port delays
# count from the registers' mean clock arrival.
proc read_mode {mode {tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc [file join [file dirname $::flow_dir] constraints ppe_$mode.sdc]
  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift the registers
  # behind every gate would go untimed here. The flow's own sessions release the gates' SE pins;
  # sign-off reads the SDC alone and times those registers itself.
  if {$mode eq "shift"} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]
  }
}

# DESIGN QUERIES
# Synthesis writes each module instance's path; cells of a flattened module carry it as a prefix.
proc load_hierarchy {file} {
  set ::module_paths {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] path type
    dict lappend ::module_paths $type $path
  }
  close $handle
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc in_module {name type} {
  if {![dict exists $::module_paths $type]} { return 0 }
  set name [plain_name $name]
  foreach path [dict get $::module_paths $type] {
    if {[string first "$path." $name] == 0} { return 1 }
  }
  return 0
}

proc macros_in {master type count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [in_module [$inst getName] $type]} { lappend found $inst }
  }
  if {[llength $found] != $count} {
    error "expected $count $master under $type, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The spare flops (flow/spares.tcl) are on no clock and no chain, and count as no register of the design.
proc is_flop {inst} {
  return [expr {[regexp {^(DFF|SDFH|ASYNC_DFF)} [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]}]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
    if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
    if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# Flops reached from a net through at most depth gates, forwards or backwards.
proc flops_near {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "forward" && ![$iterm isInputSignal]} continue
    if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
    if {[is_flop $inst]} {
      if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      set side [expr {$direction eq "forward" ? "out" : "in"}]
      foreach next [signal_iterms $inst $side] {
        lappend found {*}[flops_near [$next getNet] $direction [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# The box (dbu) around a rank's flops.
proc rank_box {name} {
  set xs {}
  set ys {}
  foreach inst [[[ord::get_db_block] findGroup $name] getInsts] {
    if {![is_flop $inst]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
}

# The cells between rank A and rank B: the inverter on each flop's QN and the repair buffers after it.
# Only those within reach of rank A's flops are returned, so that repeaters along the band stay free.
proc ring_repeaters {rank_a rank_b reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {[lindex [rank_box rank_a] 2] + round($reach * $dbu)}]
  set targets [dict create]
  foreach inst $rank_b { dict set targets $inst 1 }
  set found {}
  foreach flop $rank_a {
    set nets [lmap iterm [signal_iterms $flop out] { $iterm getNet }]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
          if {[lindex [$inst getLocation] 0] > $limit || $inst in $found} continue
          set outputs [lmap out [signal_iterms $inst out] { $out getNet }]
          set reaches 0
          foreach out $outputs {
            foreach end [flops_near $out forward 3] { if {[dict exists $targets $end]} { set reaches 1 } }
          }
          if {!$reaches} continue
          lappend found $inst
          lappend next {*}$outputs
        }
      }
      set nets $next
    }
  }
  return $found
}

# Rank A takes ring_in and rank B drives ring_out; both lists are in bit order.
proc ring_ranks {} {
  set block [ord::get_db_block]
  set ranks {}
  foreach {port direction} {ring_in forward ring_out backward} {
    set found {}
    for {set bit 0} {$bit < 528} {incr bit} {
      set net [[$block findBTerm "$port\[$bit\]"] getNet]
      foreach inst [flops_near $net $direction 2] {
        if {$inst ni $found} { lappend found $inst }
      }
    }
    if {[llength $found] != 528} { error "$port reaches [llength $found] flops, expected 528" }
    lappend ranks $found
  }
  return $ranks
}
