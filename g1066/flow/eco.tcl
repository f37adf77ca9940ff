# The last setup and transition misses of the routed level, mended in place: cells on the failing
# paths, and drivers of pins over the transition limit, go to a faster threshold voltage of the same
# footprint, SLVT included, so no cell moves and no wire changes. Timing is checked again on
# parasitics extracted afresh.
source [file join [file dirname [file normalize [info script]]] routed_load.tcl]

set spef_root [file rootname $::env(ROUTED_ODB_OUT)]
extract ${spef_root}_before.spef
set setup_before [worst_slack -max -corner slow]
set tns_before [total_negative_slack -max -corner slow]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
  dict set places $inst [$inst getLocation]
}


# threshold voltages of the same footprint, one step faster (+1) or slower (-1); empty past the end
proc step_master {name step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return ""
  }
  set order {R L SL}
  set next [expr {[lsearch -exact $order $vt] + $step}]
  if {$next < 0 || $next >= [llength $order]} {
    return ""
  }
  return "${base}_ASAP7_75t_[lindex $order $next]"
}
proc faster_master {name} {
  step_master $name 1
}
proc swap_faster {inst} {
  set faster [faster_master [[$inst getMaster] getName]]
  if {$faster eq ""} {
    return 0
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$faster]
  $inst setDoNotTouch $held
  return 1
}
proc failing_paths {} {
  find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)
}

# Setup, round by round: on each path under the margin, the cell of the data path with the
# longest delay that has a faster threshold voltage takes it, held port buffers included (their
# hold is set again), and so does the capturing register. A round stands if
# the worst slack or the total of negative slack gains, and is taken back whole otherwise.
proc setup_rounds {limit} {
  set total 0
  for {set round 0} {$round < $limit} {incr round} {
    set wns [worst_slack -max -corner slow]
    set tns [total_negative_slack -max -corner slow]
    if {$wns >= $::env(ECO_SETUP_MARGIN)} break
    set chosen [dict create]
    foreach path [failing_paths] {
      set best ""
      set best_delay -1
      set previous ""
      set start [get_full_name [get_property $path startpoint]]
      set data 0
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # the clock network ahead of the startpoint is left alone
        if {!$data} {
          if {[get_full_name $pin] ne $start} continue
          set data 1
        }
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          set cell [get_cells -quiet -of_objects $pin]
          if {$cell ne ""} {
            set inst [$::block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && [faster_master [[$inst getMaster] getName]] ne ""
                && $arrival - $previous > $best_delay} {
              set best $inst
              set best_delay [expr {$arrival - $previous}]
            }
          }
        }
        set previous $arrival
      }
      if {$best ne ""} {
        dict set chosen $best [[$best getMaster] getName]
      }
      # the capturing register too, whose setup time is shorter at a faster threshold voltage
      set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
      if {$end_cell ne "" && [get_property $end_cell is_sequential] && ![get_property $end_cell is_macro]} {
        set end_inst [$::block findInst [get_full_name $end_cell]]
        if {[faster_master [[$end_inst getMaster] getName]] ne ""} {
          dict set chosen $end_inst [[$end_inst getMaster] getName]
        }
      }
    }
    if {![dict size $chosen]} break
    dict for {inst master} $chosen {
      swap_faster $inst
    }
    if {[worst_slack -max -corner slow] > $wns || [total_negative_slack -max -corner slow] > $tns} {
      incr total [dict size $chosen]
    } else {
      dict for {inst master} $chosen {
        swap_to $inst $master
      }
      break
    }
  }
  return $total
}
proc swap_to {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
  $inst setDoNotTouch $held
}
set path_swapped [setup_rounds 40]

# Useful skew in place: a failing endpoint whose clock comes through buffers that clock it alone,
# such as a tag copy's RAM or a register with a skew buffer of its own, gets those buffers at a
# slower threshold voltage, so that its clock comes later. A change stands only where setup gains
# and hold stays met at SS and FF.
proc own_clock_buffers {pin} {
  set found {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
    lappend found [$::block findInst [get_full_name $cell]]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $found
}
proc timing_now {} {
  list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}
# Registers on the ports' paths must stay within a share of the period of the tree's mean arrival
# at every corner (ECO_PORT_SKEW, under sign-off's 5%), measured as the constraints measure the
# mean. A register whose own clock buffers bring it later than that gets them faster first.
set clock_means [dict create]
dict for {corner pins} [::clock_arrival::sinks clk] {
  dict set clock_means $corner [::clock_arrival::mean $pins]
}
if {![dict size $clock_means]} {
  error "eco.tcl: no mean clock arrival could be read"
}
set skew_limit [expr {$::env(ECO_PORT_SKEW) * [get_property [get_clocks clk] period]}]
dict for {corner mean} $clock_means {
  puts [format "eco: mean clock arrival at the registers %.1f ps at %s" $mean $corner]
}
# the register's latency past the mean at its latest corner, midway between early and late
proc late_by {pin} {
  set worst ""
  dict for {corner mean} $::clock_means {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "eco.tcl: no clock arrival read at [get_full_name $pin] at $corner"
    }
    set gap [expr {($early + $late) / 2 - $mean}]
    if {$worst eq "" || $gap > $worst} {
      set worst $gap
    }
  }
  return $worst
}
set skew_eased 0
foreach pin [get_pins -quiet -hierarchical */CLK] {
  set buffers [own_clock_buffers $pin]
  if {![llength $buffers]} continue
  foreach inst $buffers {
    if {[late_by $pin] <= $skew_limit} break
    while {[late_by $pin] > $skew_limit && [swap_faster $inst]} {
      incr skew_eased
    }
  }
  if {[late_by $pin] > $skew_limit} {
    error [format "eco.tcl: %s comes %.1f ps after the mean arrival, over the %.1f ps allowed, with its own clock buffers at their fastest" \
      [get_full_name $pin] [late_by $pin] $skew_limit]
  }
}

set skew_swapped 0
set skew_tried {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  set clock_pin [get_property $path endpoint_clock_pin]
  if {$clock_pin eq ""} continue
  set buffers [own_clock_buffers $clock_pin]
  if {![llength $buffers] || [lsearch -exact $skew_tried [lindex $buffers 0]] >= 0} continue
  lappend skew_tried [lindex $buffers 0]
  lassign [timing_now] wns tns
  set done {}
  foreach inst $buffers {
    set slower [step_master [[$inst getMaster] getName] -1]
    if {$slower eq ""} continue
    lappend done $inst [[$inst getMaster] getName]
    swap_to $inst $slower
  }
  if {![llength $done]} continue
  lassign [timing_now] wns_after tns_after hold_slow hold_fast
  if {($wns_after > $wns || ($wns_after == $wns && $tns_after > $tns)) && $hold_slow >= 0 && $hold_fast >= 0
      && [late_by $clock_pin] <= $skew_limit} {
    incr skew_swapped [expr {[llength $done] / 2}]
  } else {
    foreach {inst master} $done {
      swap_to $inst $master
    }
  }
}

# Port buffers are held against removal from the tree on (dont_touch). Those that start a path
# still under the margin go to a faster threshold voltage here, round by round, while setup
# gains; their hold is set again afterwards.
proc port_buffer {path} {
  set points [get_property $path points]
  if {[llength $points] < 2 || [get_ports -quiet [get_full_name [get_property $path startpoint]]] eq ""} {
    return ""
  }
  return [$::block findInst [get_full_name [get_cells -of_objects [get_property [lindex $points 1] pin]]]]
}
set held_swapped 0
for {set round 0} {$round < 3} {incr round} {
  set worst [worst_slack -max -corner slow]
  if {$worst >= $::env(ECO_SETUP_MARGIN)} break
  set round_cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    set inst [port_buffer $path]
    if {$inst ne "" && [$inst isDoNotTouch] && [lsearch -exact $round_cells $inst] < 0 && [swap_faster $inst]} {
      lappend round_cells $inst
    }
  }
  if {![llength $round_cells]} break
  if {[worst_slack -max -corner slow] <= $worst} {
    foreach inst $round_cells {
      swap_to $inst [dict get $masters $inst]
    }
    break
  }
  incr held_swapped [llength $round_cells]
}

# the paths that the skew and the port buffers left under the margin
incr path_swapped [setup_rounds 40]

# Pins over the transition limit: the net's driver goes to a faster threshold voltage, twice at
# most, held port buffers included.
proc slew_violators {} {
  set pins {}
  foreach corner {slow fast} {
    with_output_to_variable report {
      report_check_types -max_slew -violators -corner $corner
    }
    foreach line [split $report "\n"] {
      if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
        lappend pins $pin
      } elseif {[regexp {VIOLATED} $line]} {
        error "eco.tcl: transition report line not read: $line"
      }
    }
  }
  return [lsort -unique $pins]
}
set slew_swapped 0
for {set round 0} {$round < 2} {incr round} {
  set drivers {}
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    }
  }
  set changed 0
  foreach inst [lsort -unique $drivers] {
    incr changed [swap_faster $inst]
  }
  if {!$changed} break
  incr slew_swapped $changed
}

# A change that is not a threshold swap of the same cell in its place, such as a hold fix that
# sizes a cell or a move off a sagging rail, would leave its wires short of its pins, so it is
# taken back.
set swapped 0
set slowed 0
set slvt 0
set reverted 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $masters $inst]} {
    error "eco.tcl: the repair added [$inst getName], which would need routing"
  }
  if {[$inst getLocation] ne [dict get $places $inst]} {
    $inst setLocation {*}[dict get $places $inst]
    incr reverted
  }
  set was [dict get $masters $inst]
  if {$name eq $was} continue
  if {[regsub {_ASAP7_75t_(SL|L|R)$} $name ""] ne [regsub {_ASAP7_75t_(SL|L|R)$} $was ""]} {
    $inst swapMaster [$db findMaster $was]
    incr reverted
    continue
  }
  if {[string match *_ASAP7_75t_R $name] || ([string match *_ASAP7_75t_L $name] && [string match *_ASAP7_75t_SL $was])} {
    incr slowed
    continue
  }
  incr swapped
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

extract ${spef_root}.spef
set figures [list setup [worst_slack -max -corner slow] hold_slow [worst_slack -min -corner slow] \
  hold_fast [worst_slack -min -corner fast] slews [sta::max_slew_violation_count] capacitances [sta::max_capacitance_violation_count]]
puts [format "eco: %d cells to a faster threshold voltage (%d to SLVT), %d other changes taken back, none moved" $swapped $slvt $reverted]
puts [format "eco: among them %d on failing paths in rounds, %d held port buffers on failing paths and %d drivers of pins over the transition limit" \
  $path_swapped $held_swapped $slew_swapped]
puts [format "eco: %d cells to a slower threshold voltage, the clock buffers of single failing endpoints (%d swaps)" \
  $slowed $skew_swapped]
puts [format "eco: %d swaps to a faster threshold voltage brought registers' own clock buffers within %.1f ps of the mean arrival" \
  $skew_eased $skew_limit]
puts [format "eco: setup at SS %.1f ps before, TNS %.1f ps; after %.1f ps, TNS %.1f ps" $setup_before $tns_before \
  [dict get $figures setup] [total_negative_slack -max -corner slow]]
puts [format "eco: hold at SS %.1f ps and at FF %.1f ps, %d transition and %d capacitance violations" \
  [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures slews] [dict get $figures capacitances]]

# the endpoints still under the margin, for the log
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end \
  -slack_max $::env(ECO_SETUP_MARGIN)
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

check_and_write eco.tcl $figures
