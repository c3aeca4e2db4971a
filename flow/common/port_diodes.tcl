# INPUT PIN DIODES
# Each data input of a hardened block gets a diode beside its pin. The top's
# wires reach these pins on Metal4 and Metal5 and would otherwise charge the
# block's gates with nothing to drain them, and the block's view then names
# the diode for the top's antenna checks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $antenna_cell]
source flow/common/data_inputs.tcl
set diodes 0
foreach bterm [data_input_terms] {
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
global_connect
puts "port diodes: $diodes"
