# clock wires and edges
# The platform prices clock wires at the average of all layers, more than twice the resistance
# of M5, on which the trunks are routed.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_max_transition $::env(CLOCK_MAX_TRANSITION) -clock_path [all_clocks]

# port buffers
# Every port that switches needs a buffer of its own at sign-off, and repair takes out a buffer
# that does not pay. Those that placement put in are held, and inputs that have lost theirs get
# one again, of the kind that the others have.
set held {}
set bare {}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $loads]} continue
  set cell [get_cells -of_objects [lindex $loads 0]]
  if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend held $cell
  } else {
    lappend bare $net
  }
}
foreach port [all_outputs] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    lappend held $cell
  }
}
if {[llength $bare]} {
  set kinds {}
  foreach cell $held {
    dict incr kinds [get_full_name [get_lib_cells -of_objects $cell]]
  }
  set kind [lindex [lsort -integer -stride 2 -index 1 -decreasing $kinds] 0]
  foreach net $bare {
    set name [get_full_name $net]
    regsub -all {[^A-Za-z0-9_]} $name _ stem
    lappend held [insert_buffer -buffer_cell [get_lib_cells $kind] -net $net -buffer_name port_$stem -net_name port_$stem]
    puts "cts_pre: $name buffered again"
  }
}
foreach cell $held {
  set_dont_touch $cell
}
puts "cts_pre: [llength $held] port buffers held"
