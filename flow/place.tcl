source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/spares.tcl

load_stage $build_dir/3_1_gplace.odb slow
read_mode func

# SPARE CELLS
# The groups join the globally placed cells here, and the legalisation below places them with the rest.
set without [utilization]
insert_spares
puts [format "UTILIZATION after global placement %.1f %% without the spares, %.1f %% with them" $without [utilization]]
estimate_parasitics -placement

# REPAIR
# The test controls are constants in func mode, and repair_design passes over constant nets. scan_en
# reaches every scan flop and clock gate, so both are released here to get a buffer tree by slew and load.
unset_case_analysis [get_ports {scan_en test_mode}]
# No net drives more than MAX_FANOUT pins. release_attempt_8's routed database had one net of 121 loads
# behind a BUFx10 whose far pins reached 0.324 ns of slew at FF against 0.32 ns, which no flavour of that
# buffer could repair after routing.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design

# RANK A REPEATERS
# The inverter after each rank A flop and the buffer that repair puts after it are moved to the east edge
# of the rank's flops, level with where global placement put them, and the legaliser spreads them east
# from there. Global placement put them west of the rank, in the corner's free rows, so that every ring bit
# crossed the rank three times, and global routing overflowed beside it after the tree.
set block [ord::get_db_block]
set rank_a [[$block findGroup rank_a] getInsts]
set rank_b [[$block findGroup rank_b] getInsts]
set east [lindex [rank_box rank_a] 2]
set moved 0
foreach inst [ring_repeaters $rank_a $rank_b 10] {
  lassign [$inst getLocation] x y
  if {$x < $east} {
    $inst setLocation $east $y
    incr moved
  }
}
puts "RANK A $moved repeaters moved to the east edge of its flops"

# DETAILED PLACEMENT
# The detailed placer takes a partial blockage for a full one, so the partial blockages of the band and
# the pockets, which steered general logic in global placement, go before legalisation. The full ones of
# the microcode channels stay.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring

# SETUP REPAIR
# Sizing, buffering and swaps to the other flavours on failing paths, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# The full blockages have kept cells out through both legalisations. They go before the check, which
# counts the end caps of the rows under them as misplaced, and later stages place few cells there.
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }
puts "SPARES [hold_spares] cells held in place from here on"
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/3_place.odb
