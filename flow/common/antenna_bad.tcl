set clock_tree_built 1
source flow/common/load.tcl
set block [ord::get_db_block]

# A LONG WIRE ON A GATE
# An inverter takes the place of one filler, and its input gets 400 um of
# Metal2 with no diode, which breaks the antenna rule on that layer.
set tech [[ord::get_db] getTech]
set filler ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_fill_4"} {
    set filler $inst
    break
  }
}
if {$filler eq ""} {
  error "no filler to replace"
}
set location [$filler getLocation]
set orientation [$filler getOrient]
odb::dbInst_destroy $filler
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] antenna_bad_gate]
$gate setOrient $orientation
$gate setLocation {*}$location
$gate setPlacementStatus PLACED
global_connect

set net [odb::dbNet_create $block antenna_bad_net]
set pin [$gate findITerm A]
$pin connect $net
set box [$pin getBBox]
set x [$box xCenter]
set y [$box yCenter]
set dbu [$block getDbUnitsPerMicron]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer Metal1] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia Via1_YY]
$encoder addPoint $x [expr {$y + 400 * $dbu}]
$encoder end

write_db $build/antenna_bad.odb
