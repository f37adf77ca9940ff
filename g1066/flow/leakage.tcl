set start [clock seconds]

source [file join [file dirname [file normalize [info script]]] routed_load.tcl]

# Design power lists internal, switching, leakage and total, then the same four for the
# sequential, combinational, clock, macro and pad groups, so the macros' leakage is item 18.
proc figures {} {
  set figures [dict create setup [worst_slack -max -corner slow] \
    hold_slow [worst_slack -min -corner slow] hold_fast [worst_slack -min -corner fast] \
    slews [sta::max_slew_violation_count] capacitances [sta::max_capacitance_violation_count]]
  foreach corner {typical slow} {
    set power [sta::design_power [sta::find_corner $corner]]
    dict set figures leakage_$corner [expr {[lindex $power 2] * 1e6}]
    dict set figures cells_$corner [expr {([lindex $power 2] - [lindex $power 18]) * 1e6}]
  }
  set counts {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
        && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix]} {
      dict incr counts $suffix
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set shares [lmap {suffix count} $counts {format "%sVT %.1f%%" $suffix [expr {100.0 * $count / $total}]}]
  dict set figures shares "[join $shares] of $total cells"
  return $figures
}

# a cell's pins and the drivers of its inputs, whose paths a swap changes
proc affected_pins {inst} {
  set pins [get_pins -of_objects [sta::db_inst_to_sta $inst]]
  foreach pin $pins {
    if {[get_property $pin direction] eq "input"} {
      lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
  }
  return $pins
}

# worst slack or slew over the pins that are timed
proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      lappend values $value
    }
  }
  if {$property eq "slew_max"} {
    return [tcl::mathfunc::max 0 {*}$values]
  }
  return [tcl::mathfunc::min 1e30 {*}$values]
}

# next threshold voltage of the same footprint, or empty
proc higher_vt {master} {
  set name [$master getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R next] && ![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L next]} {
    return ""
  }
  set next [$::db findMaster $next]
  if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
    return ""
  }
  return $next
}

# Clock gates and clock buffers drive a clock net. Registers only receive one and may be swapped.
proc swappable {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set sequential [get_property [sta::db_inst_to_sta $inst] is_sequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ([$iterm isOutputSignal] || !$sequential)} {
      return 0
    }
  }
  return 1
}

proc meets {} {
  expr {[worst_slack -max -corner slow] >= $::setup_limit
    && [worst_slack -min -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0
    && [sta::max_slew_violation_count] <= [dict get $::before slews]
    && [sta::max_capacitance_violation_count] <= [dict get $::before capacitances]}
}

set spef_root [file rootname $::env(ROUTED_ODB_OUT)]
extract ${spef_root}_before.spef
set before [figures]

# The swaps may not take setup below the floor, or below the slack before where that is lower.
# Every pin has the same transition limit, so the limit at the worst pin serves all.
set margin $::env(LEAKAGE_SETUP_MARGIN)
set setup_limit [expr {min($::env(LEAKAGE_SETUP_FLOOR), [dict get $before setup])}]
set slew_limit [sta::max_slew_check_limit]
set candidates [lmap inst [$block getInsts] {expr {[swappable $inst] ? $inst : [continue]}}]
set original [dict create]
set refused [dict create]

# Rounds go from the most slack down. Slack is read again before each swap, so a path stops
# taking swaps once its slack falls under the round's threshold.
set round 0
foreach multiple {8 4 2 1} {
  set threshold [expr {$multiple * $margin}]
  set ranked {}
  foreach inst $candidates {
    if {![dict exists $refused $inst] && [higher_vt [$inst getMaster]] ne ""} {
      lappend ranked [list $inst [worst [get_pins -of_objects [sta::db_inst_to_sta $inst]] slack_max]]
    }
  }
  set swaps {}
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set inst [lindex $entry 0]
    if {[worst [get_pins -of_objects [sta::db_inst_to_sta $inst]] slack_max] <= $threshold} continue
    set master [$inst getMaster]
    if {![dict exists $original $inst]} {
      dict set original $inst [$master getName]
    }
    $inst swapMaster [higher_vt $master]
    lappend swaps [list $inst $master]
  }

  # check and undo
  set undone 0
  foreach swap $swaps {
    lassign $swap inst master
    set pins [affected_pins $inst]
    if {[worst $pins slack_max] < $setup_limit || [worst $pins slack_min] < 0 || [worst $pins slew_max] > $slew_limit} {
      $inst swapMaster $master
      dict set refused $inst 1
      incr undone
    }
  }
  if {![meets]} {
    foreach swap $swaps {
      lassign $swap inst master
      $inst swapMaster $master
      dict set refused $inst 1
    }
    set undone [llength $swaps]
  }
  puts [format "leakage: round %d above %d ps, %d swapped, %d undone, setup at SS %.1f ps" \
    [incr round] $threshold [llength $swaps] $undone [worst_slack -max -corner slow]]
}

# fresh parasitics on the swapped cells
extract ${spef_root}.spef
set after [figures]

set moves [dict create]
dict for {inst name} $original {
  set now [[$inst getMaster] getName]
  if {$now ne $name} {
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> from
    regexp {_ASAP7_75t_(SL|L|R)$} $now -> to
    dict incr moves "${from}VT to ${to}VT"
  }
}
set kinds [lmap {kind count} $moves {string cat $kind " " $count}]
puts "leakage: cells swapped [tcl::mathop::+ 0 {*}[dict values $moves]] ([join $kinds {, }]),\
  margin $margin ps, setup floor [format %.1f $setup_limit] ps"
foreach {key label unit} {
  setup "setup at SS" ps hold_slow "hold at SS" ps hold_fast "hold at FF" ps
  leakage_typical "TT leakage" uW cells_typical "TT leakage of standard cells" uW
  leakage_slow "SS leakage" uW cells_slow "SS leakage of standard cells" uW
} {
  puts [format "leakage: %s %.2f %s before, %.2f %s after" $label [dict get $before $key] $unit [dict get $after $key] $unit]
}
puts "leakage: transition violations [dict get $before slews] before, [dict get $after slews] after (limit $slew_limit ps)"
puts "leakage: capacitance violations [dict get $before capacitances] before, [dict get $after capacitances] after"
puts "leakage: Vt shares before [dict get $before shares], after [dict get $after shares]"
puts "leakage: run time [expr {[clock seconds] - $start}] s"

check_and_write leakage.tcl $after
