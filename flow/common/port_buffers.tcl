# PORT BUFFERS
# Every data input but the clocks reaches its logic through one buffer.
source flow/common/data_inputs.tcl
set port_buffers 0
foreach bterm [data_input_terms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name -net_name port_net_$name
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    puts "port buffers: [$bterm getName] buffered"
    incr port_buffers
  }

  # Later repairs would take out a buffer that times no better than a wire.
  $buffer setDoNotTouch 1
}
puts "port buffers: $port_buffers added"
