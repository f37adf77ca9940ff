set report [open $::env(FLAT_REPORT) w]
puts $report "session mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

proc loads {driver} {
  set found {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_load]} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

# Every loaded net must carry parasitics. A driver without loads, such as a spare tie cell,
# is listed unannotated too and does not count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set partial {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
  } elseif {$section eq "unannotated"} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {$pin eq "" || [llength [loads $pin]]} {
      lappend missing $name
    }
  }
}
set first [lindex [concat $missing $partial] 0]
puts $report "annotation missing [llength $missing] partial [llength $partial] first [expr {$first eq "" ? "-" : $first}]"

# setup and hold
proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}
foreach {check side} {setup max hold min} {
  puts $report "$check wns_ps [ps [sta::worst_slack_cmd $side]] tns_ps [ps [sta::total_negative_slack_cmd $side]] violations [sta::endpoint_violation_count $side]"
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "flat_sta.tcl: no $check paths"
  }
  puts $report "$check worst [get_full_name [[[lindex $paths 0] vertex] pin]]"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1

# clock tree
# The tree is followed pin by pin from each clock port through every cell whose output
# carries the clock. Registers and macros end it.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}

proc clock_outputs {instance} {
  set found {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc slew_ps {pin} {
  format %.2f [get_property $pin slew_max]
}

set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pending {}
  foreach source [get_property $clock sources] {
    puts $report "tree $name [get_full_name $source] [slew_ps $source]"
    lappend pending $source
  }
  set count 0
  set seen {}
  while {[llength $pending]} {
    set driver [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $driver]} {
      continue
    }
    dict set seen $driver 1
    foreach pin [loads $driver] {
      set pin_name [get_full_name $pin]
      puts $report "tree $name $pin_name [slew_ps $pin]"
      incr count
      if {[dict exists $sinks $pin_name]} {
        lappend arrivals $name $pin
        continue
      }
      if {[$pin is_top_level_port]} {
        continue
      }
      foreach output [clock_outputs [$pin instance]] {
        puts $report "tree $name [get_full_name $output] [slew_ps $output]"
        lappend pending $output
      }
    }
  }
  puts $report "clock $name tree_pins $count"
}

# Insertion delay is the tree's own, so the on-chip variation derates are taken off first.
unset_timing_derate
foreach {name pin} $arrivals {
  puts $report "sink $name [get_full_name $pin] [format %.2f [get_property $pin arrival_max_rise]]"
}

puts $report "end"
close $report
