source [file join [file dirname [info script]] load.tcl]

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# Parasitics of another layout than this one, such as those of an older sign-off run, leave nets
# partly annotated.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
  error "eco: the parasitics do not match the database: $annotation"
}
set_dont_use $::env(ECO_DONT_USE)
report_state before

set block [ord::get_db_block]
proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}
proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $state
}

# A second round starts from the first one's result, and its counts stay against the first
# revision, whose cells the first round writes down.
set start [cell_state $block]
if {[file exists $::env(ECO_FIRST_STATE)]} {
  set channel [open $::env(ECO_FIRST_STATE)]
  set first [read $channel]
  close $channel
} else {
  set first $start
  set channel [open $::env(ECO_FIRST_STATE) w]
  puts $channel $first
  close $channel
}

# clock buffers sized up in place
# A clock buffer whose net reaches a pin over the limit at the slow corner gets the smallest
# stronger buffer of its Vt that brings every load under it, or the strongest one. Only its size
# changes: the tree keeps its cells, places and sinks. The net is routed again with the new pin
# and came out longer in a trial (71.3 to 79.1 ps), so nets that meet the limit are left alone.
set clock_target $::env(ECO_MAX_SLEW)
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq "" || [net_slew $sta_net] <= $clock_target} continue
  set driver [get_pins -quiet -of_objects $sta_net -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set master [get_lib_cells -of_objects $cell]
  if {![get_property $master is_buffer]} continue
  set name [get_name $master]
  set vt [lindex [split $name _] end]
  set was $name
  set before [net_slew $sta_net]
  foreach candidate [sta::find_equiv_cells $master] {
    set other [get_name $candidate]
    if {![string match BUFx* $other] || [string match *xp* $other] || [lindex [split $other _] end] ne $vt} continue
    if {[get_property $candidate area] <= [get_property $master area]} continue
    replace_cell $cell $other
    set name $other
    if {[net_slew $sta_net] <= $clock_target} break
  }
  puts [format "eco: clock buffer %s from %s to %s, slew %.1f to %.1f ps" [get_full_name $cell] $was $name $before [net_slew $sta_net]]
}

# clock tree frozen
# Every cell that drives a clock net keeps its size and place, and no clock net gets a buffer.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set objects [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend objects [$iterm getInst]
    }
  }
  foreach object $objects {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
puts "eco: [llength $held] clock nets and cells held"

# port buffers free to resize
# The flow holds the buffer of each port so that repair keeps it. Its size is the cure for a
# slow port, and no step of this round removes a buffer.
set freed {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE" && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      $inst setDoNotTouch 0
      lappend freed $inst
    }
  }
}
puts "eco: [llength $freed] port buffers freed"

# fillers out
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fillers} {
    lappend fillers [$master getName]
  }
}
remove_fillers

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental

# hold, then slew, then setup if the repairs took it
# Hold repair can take a driver down a size, so slew repair follows it.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
if {[worst_slack slow min] < 0 || [worst_slack fast min] < 0} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[worst_slack slow max] < 0} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
}
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst $freed {
  $inst setDoNotTouch 1
}

# legalize new and resized cells alone
# A cell that kept its size goes back to its place, should a repair have moved it, and is locked.
set touched {}
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend touched $inst
    continue
  }
  lassign [dict get $start $name] was_master was_location was_status
  if {$was_master ne [[$inst getMaster] getName]} {
    lappend touched $inst
  } elseif {$was_status eq "PLACED"} {
    $inst setLocation {*}$was_location
    $inst setPlacementStatus LOCKED
  }
}
# A resized clock buffer keeps its place, so the cells that its new width covers make room.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
foreach inst $touched {
  if {![dict exists $start [$inst getName]] || ![drives_clock $inst]} continue
  $inst setLocation {*}[lindex [dict get $start [$inst getName]] 1]
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] ne "LOCKED"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      $other setPlacementStatus PLACED
      lappend touched $other
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $start $name] 2]
  }
}

# counts against the first revision
set dbu [$block getDbUnitsPerMicron]
proc area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set added 0
set resized 0
set moved 0
set added_area 0.0
set resized_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [area $master $dbu]}]
  }
  set name [$inst getName]
  if {![dict exists $first $name]} {
    incr added
    set added_area [expr {$added_area + [area $master $dbu]}]
    continue
  }
  lassign [dict get $first $name] was_master was_location
  if {$was_master ne [$master getName]} {
    incr resized
    set resized_area [expr {$resized_area + [area $master $dbu] - [area [[ord::get_db] findMaster $was_master] $dbu]}]
  }
  if {$was_location ne [$inst getLocation]} {
    incr moved
  }
}
set share [expr {100.0 * $moved / [dict size $first]}]
puts [format "eco: cells added %d, resized %d, moved %d of %d (%.2f%%)" $added $resized $moved [dict size $first] $share]
puts [format "eco: cell area added %.3f um2 by new cells and %.3f um2 by resizing, %.2f%% of the %.1f um2 of standard cells" \
  $added_area $resized_area [expr {100.0 * ($added_area + $resized_area) / $cell_area}] $cell_area]
if {$share > $::env(ECO_MOVE_PERCENT)} {
  error "eco: $moved cells moved, over $::env(ECO_MOVE_PERCENT)% of the level's instances"
}

# wires of every net on a cell that this round added, resized or moved
set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
set rewired 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: wires of $rewired nets taken out, [llength $nets] nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_REPORTS)/route_drc.rpt] > 0} {
  error "eco: the router left violations, listed in $::env(ECO_REPORTS)/route_drc.rpt"
}

filler_placement $fillers
global_connect
check_placement

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
