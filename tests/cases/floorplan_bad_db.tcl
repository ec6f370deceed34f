read_db $::env(GOOD_DB)
set b [ord::get_db_block]
set tech [[ord::get_db] getTech]
# SIGNAL WIRE ON TOPMETAL1
set net [odb::dbNet_create $b bad_top_wire]
set wire [odb::dbWire_create $net]
set enc [odb::dbWireEncoder]
$enc begin $wire
$enc newPath [$tech findLayer TopMetal1] ROUTED
$enc addPoint 100000 100000
$enc addPoint 200000 100000
$enc end
# SCAN FLOP OFF ITS CHAIN
set done 0
foreach inst [$b getInsts] {
  set it [$inst findITerm SCD]
  if {$it ne "NULL" && [$it getNet] ne "NULL" && !$done} { $it disconnect; set done 1; puts "disconnected [$inst getName]/SCD" }
}
write_db $::env(BAD_DB)
