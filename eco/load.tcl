define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)

# The tree is built, so the constraints count the ports from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

proc worst_slack {corner delay} {
  set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $path] == 0} {
    error "no timed path at the $corner corner"
  }
  get_property [lindex $path 0] slack
}

# pins over their slew limit at a corner, as {pin slew limit}
proc slew_violations {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend pins [list $pin $slew $limit]
    } elseif {[string match *VIOLATED* $line]} {
      error "unread slew report line: $line"
    }
  }
  return $pins
}

# The class of a slew miss follows the net that carries it: from an input port, to an output
# port or a block's pin, or else by the kind of cell that drives it.
proc slew_class {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return "output port"
  }
  set net [get_nets -quiet -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == input"]]} {
    return "input port net"
  }
  if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    return "output port net"
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin direction] eq "input" && [get_property [get_lib_cells -of_objects $cell] is_macro]} {
    return "block or macro pin"
  }
  if {[llength $drivers] == 0} {
    return "undriven net"
  }
  set driver [get_lib_cells -of_objects [get_cells -of_objects [lindex $drivers 0]]]
  if {[get_property $driver is_buffer]} {
    return "net from a buffer"
  }
  if {[get_property $driver is_inverter]} {
    return "net from an inverter"
  }
  if {[llength [get_lib_pins -quiet -of_objects $driver -filter "is_register_clock"]]} {
    return "net from a register"
  }
  return "net from logic"
}

proc report_state {label} {
  foreach corner {slow fast} {
    foreach delay {max min} {
      puts [format "eco: %s %s %s slack %.2f ps" $label $corner [dict get {max setup min hold} $delay] [worst_slack $corner $delay]]
    }
    set pins [slew_violations $corner]
    set classes [dict create]
    set worst {}
    foreach row [lsort -real -decreasing -index 1 $pins] {
      set class [slew_class [lindex $row 0]]
      dict incr classes $class
      if {$worst eq ""} {
        set worst $row
      }
      if {[dict get $classes $class] <= 5} {
        puts [format "eco: %s %s over: %s %.2f ps (%s)" $label $corner [lindex $row 0] [lindex $row 1] $class]
      }
    }
    puts [format "eco: %s %s slew: %d pins over the limit%s" $label $corner [llength $pins] \
      [expr {$worst eq "" ? "" : ", worst [lindex $worst 1] ps at [lindex $worst 0]"}]]
    dict for {class count} $classes {
      puts [format "eco: %s %s slew class: %-22s %d" $label $corner $class $count]
    }
  }
}
