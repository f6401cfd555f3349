source [file join [file dirname [info script]] .. flow setup.tcl]
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
if {[info exists ::env(POWER_EDIT)] && $::env(POWER_EDIT) ne ""} { source $::env(POWER_EDIT) }

proc kind {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[regexp {^ICG} $name]} { return gate }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} { return register }
  return logic
}

proc clock_pin {iterm} {
  return [regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]
}

# CORE CLOCK TREE
# Each cell of the tree is labelled with the innermost clock gate above it: tree cells above every
# gate are the root, cells below a gate are its leaves, and registers take the gate that clocks them.
set pending [list [list [[$block findBTerm core_clk] getNet] -]]
set seen {}
while {[llength $pending]} {
  lassign [lindex $pending end] net gate
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    switch [kind $inst] {
      register - macro {
        if {[clock_pin $iterm]} { set class($name) [list [expr {$gate eq "-" ? "ungated" : "gated"}] $gate] }
      }
      gate {
        if {![clock_pin $iterm]} continue
        set class($name) [list gate $gate]
        foreach output [signal_iterms $inst out] { lappend pending [list [$output getNet] $name] }
      }
      logic {
        set class($name) [list [expr {$gate eq "-" ? "root" : "leaf"}] $gate]
        foreach output [signal_iterms $inst out] { lappend pending [list [$output getNet] $gate] }
      }
    }
  }
}
if {![info exists class]} { error "core_clk reaches no cell" }

# UNITS
# Synthesis names registers, gates and macros by their module path, but not the logic between them.
# Logic takes the unit of the registers, gates and macros that it feeds, or "several units".
load_hierarchy $::env(POWER_HIERARCHY)
set unit_paths {}
foreach type {ppe_inq ppe_dispatch ppe_sequencer ppe_regfile ppe_alu ppe_directory ppe_egress ppe_ring
              ppe_reset_sync ppe_execute} {
  if {[dict exists $module_paths $type]} { lappend unit_paths {*}[dict get $module_paths $type] }
}
if {![llength $unit_paths]} { error "$::env(POWER_HIERARCHY) names no unit" }
set unit_paths [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $unit_paths]

proc named_unit {name} {
  set name [plain_name $name]
  foreach path $::unit_paths {
    if {[string first "$path." $name] == 0} { return $path }
  }
  return ""
}

foreach inst [$block getInsts] {
  set unit([$inst getName]) [named_unit [$inst getName]]
}
foreach inst [$block getInsts] {
  set sink_unit $unit([$inst getName])
  if {$sink_unit eq "" || [kind $inst] eq "logic"} continue
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [signal_iterms $current in] {
      if {[clock_pin $iterm]} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      set name [$source getName]
      if {[kind $source] ne "logic" || [info exists class($name)] || [named_unit $name] ne ""} continue
      if {$unit($name) eq $sink_unit || $unit($name) eq "several units"} continue
      set unit($name) [expr {$unit($name) eq "" ? $sink_unit : "several units"}]
      lappend pending $source
    }
  }
}

# Source port of a hold buffer, followed back through buffers
proc source_port {inst} {
  while 1 {
    set net [[lindex [signal_iterms $inst in] 0] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [regsub {\[.*} [$bterm getName] {}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return - }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return - }
  }
}

# CLASSES
# Cells off the tree are hold buffers, port buffers or other logic. Registers of other clocks keep
# their kind and are told apart by the power run's domain table. Tree cells take the unit of the
# gate above them, and the root tree its own name.
set handle [open $::env(POWER_CLASSES) w]
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set detail -
  if {[info exists class($name)]} {
    lassign $class($name) tree gate
    if {$tree in {root leaf}} {
      set unit($name) [expr {$gate eq "-" ? "clock root" : $unit($gate)}]
    }
  } else {
    set gate -
    switch -regexp -- $name {
      {^hold[0-9]+$} {
        set tree hold
        set detail [source_port $inst]
      }
      {^(input|output)[0-9]+$} { set tree port }
      default { set tree [kind $inst] }
    }
  }
  if {$unit($name) eq ""} { set unit($name) "top level" }
  dict incr counts $tree
  puts $handle [join [list $name [[$inst getMaster] getName] $tree $gate $unit($name) $detail] "\t"]
}
close $handle
dict for {tree count} $counts { puts "CLASS $tree $count" }
