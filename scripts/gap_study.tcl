# The speed grade's gap study: every endpoint's worst path in one mode at one corner, sorted into
# path classes by the first rule whose start and end patterns match, and the full report of each
# class's worst path.
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set rules {}
set rule_file [open $::env(GAP_RULES)]
foreach line [split [read $rule_file] "\n"] {
  if {[llength $line] == 3} {
    lappend rules $line
  } elseif {[string trim $line] ne ""} {
    error "gap_study.tcl: cannot read rule: $line"
  }
}
close $rule_file

set side $::env(GAP_SIDE)
set out [open $::env(GAP_ENDPOINTS) w]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $::env(GAP_SLACK_MAX)]
set worst {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class ""
  foreach rule $rules {
    lassign $rule name start_pattern end_pattern
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      set class $name
      break
    }
  }
  if {$class eq ""} {
    error "gap_study.tcl: no class for $start to $end"
  }
  puts $out "path $class [format %.2f $slack] $start $end"
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}
puts $out "paths [llength $paths]"
close $out

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports $name]
  }
  return $found
}

# the worst path of each class in full
set detail [open $::env(GAP_PATHS) w]
close $detail
dict for {class found} $worst {
  lassign $found slack start end
  set detail [open $::env(GAP_PATHS) a]
  puts $detail "class $class"
  close $detail
  sta::redirect_file_append_begin $::env(GAP_PATHS)
  report_checks -path_delay $side -from [pin_or_port $start] -to [pin_or_port $end] -format full_clock_expanded -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
}
