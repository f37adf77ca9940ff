# The last setup and transition misses of the routed level, mended in place: cells on the failing
# paths, and drivers of pins over the transition limit, go to a faster threshold voltage of the same
# footprint, SLVT included, so no cell moves and no wire changes. Timing is checked again on parasitics extracted afresh.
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

if {$setup_before < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_cell_moves -skip_pin_swap -setup_margin $::env(ECO_SETUP_MARGIN)
}

# Port buffers are held against removal from the tree on (dont_touch), which also keeps the
# repair above from swapping them. Those that start a path still under the margin go to a faster
# threshold voltage here, round by round, while setup gains; their hold is set again afterwards.
proc faster_master {name} {
  switch -regexp -matchvar m -- $name {
    {^(.*)_ASAP7_75t_R$} { return "[lindex $m 1]_ASAP7_75t_L" }
    {^(.*)_ASAP7_75t_L$} { return "[lindex $m 1]_ASAP7_75t_SL" }
  }
  return ""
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
      set name [[$inst getMaster] getName]
      $inst setDoNotTouch 0
      replace_cell [get_cells [$inst getName]] [get_lib_cells */[dict get $masters $inst]]
      $inst setDoNotTouch 1
    }
    break
  }
  incr held_swapped [llength $round_cells]
}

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
  incr swapped
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

extract ${spef_root}.spef
set figures [list setup [worst_slack -max -corner slow] hold_slow [worst_slack -min -corner slow] \
  hold_fast [worst_slack -min -corner fast] slews [sta::max_slew_violation_count] capacitances [sta::max_capacitance_violation_count]]
puts [format "eco: %d cells to a faster threshold voltage (%d to SLVT), %d other changes taken back, none moved" $swapped $slvt $reverted]
puts [format "eco: among them %d held port buffers on failing paths and %d drivers of pins over the transition limit" \
  $held_swapped $slew_swapped]
puts [format "eco: setup at SS %.1f ps before, TNS %.1f ps; after %.1f ps, TNS %.1f ps" $setup_before $tns_before \
  [dict get $figures setup] [total_negative_slack -max -corner slow]]
puts [format "eco: hold at SS %.1f ps and at FF %.1f ps, %d transition and %d capacitance violations" \
  [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures slews] [dict get $figures capacitances]]

check_and_write eco.tcl $figures
