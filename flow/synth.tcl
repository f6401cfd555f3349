yosys -import

set platform $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set vt [dict get {R RVT L LVT SL SLVT} [lindex $::env(VT_FLAVOURS) 0]]
set tag [lindex $::env(VT_FLAVOURS) 0]

# LIBRARIES
# Mapping uses the first flavour alone; the others are left to timing repair after placement.
set cell_libs {}
foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
               SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
}
set macro_libs {}
foreach macro $::env(MACROS) { lappend macro_libs $platform/lib/NLDM/$macro.lib }
foreach lib [concat $cell_libs $macro_libs] { read_liberty -overwrite -setattr liberty_cell -lib $lib }

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $pattern }
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }

# ELABORATION
read_slang --top $::env(DESIGN_NAME) --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN_NAME)

# Elaboration names each module after its instance path (module$top.path), which gives the
# flow a map from flattened cell names back to the module that holds them.
set map [open $build_dir/1_synth.hier.tsv w]
foreach module [split [tee -q -s result.string select -list-mod *] "\n"] {
  if {[regexp "^(\[^\$\]+)\\\$$::env(DESIGN_NAME)\\.(.+)\$" $module -> type path]} {
    puts $map "$path\t$type"
  }
}
close $map

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone lookahead, which the 64-bit ALU adds need at 1250 ps.
set generic [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_NOABC)} { lappend generic -noabc }
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$generic
synth -top $::env(DESIGN_NAME) -run fine: {*}$generic
chformal -remove
delete t:\$print
opt -purge

if {$::env(ADDER_MAP)} {
  extract_fa
  techmap -map $platform/yoSys/cells_adders_$tag.v
  techmap
  opt -fast -purge
}

# FLOPS
# Flops take the names of the registers they drive, so that equivalence and the scan script can
# follow them.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib {*}$dont_use
opt

# MAPPING
setundef -zero
set constraints [open $build_dir/1_synth.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_$::env(ABC_SCRIPT).script {*}$liberty_args {*}$dont_use \
  -constr $build_dir/1_synth.abc.constr -D $::env(SYNTH_CLOCK_PERIOD)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# OUTPUT
tee -o $build_dir/reports/1_synth.check.txt check -assert -mapped
tee -o $build_dir/reports/1_synth.stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
