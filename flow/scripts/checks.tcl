foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults 0

proc fault {text} {
  global faults
  puts "check: $text"
  incr faults
}

# A query in the constraints that finds nothing would leave its constraint out without an
# error, so each one fails here instead.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query args [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fault "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints, ports without delays, unclocked registers and loops
# Asynchronous inputs have a delay bound and no input delay, which leaves them and the first
# stage of their synchronizers out of the timer's count; nothing else may be missing.
set async_inputs [expr {[info exists ::env(CHECK_ASYNC_INPUTS)] ? $::env(CHECK_ASYNC_INPUTS) : {}}]
set allowed $async_inputs
foreach name $async_inputs {
  foreach pin [get_fanout -from [get_ports $name] -endpoints_only] {
    lappend allowed [get_full_name $pin]
  }
}
with_output_to_variable report { check_setup -verbose }
set finding ""
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} continue
  set name [string trim $line]
  if {$name eq ""} continue
  if {[regsub -all {\\} $name {}] ni $allowed} {
    fault "$finding $name"
  }
}
# macros: placed and held, inside the core, on the manufacturing grid, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fault "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}

# supplies: every supply pin on a net of its kind, and each grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fault "supply [$net getName]: $message"
  }
}

if {$faults} {
  puts "check: $faults faults in $::env(CHECK_ODB)"
  exit 1
}
puts "check: passed"
