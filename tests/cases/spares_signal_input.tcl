read_db $::env(BAD_ODB)
set block [ord::get_db_block]

# Input A of group 00's NAND2 leaves its tie net for the first signal net that a logic cell drives.
set spare [$block findInst spare_g00_nand2]
if {$spare eq "NULL"} { error "no instance spare_g00_nand2" }
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_g* [$net getName]] || [llength [$net getBTerms]]} continue
  set drivers [lsearch -all -inline -exact [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
  if {[llength $drivers] == 1 && [$net getITermCount] > 1} {
    set target $net
    break
  }
}
if {$target eq "NULL"} { error "no driven signal net found" }

# The flow holds the spares and their tie nets, so the hold is lifted for the edit.
set pin [$spare findITerm A]
$spare setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$target setDoNotTouch 0
$pin disconnect
$pin connect $target
puts "spare_g00_nand2 pin A moved to [$target getName]"
write_db $::env(BAD_OUT)
