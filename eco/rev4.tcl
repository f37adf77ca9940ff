source [file join [file dirname [info script]] load.tcl]
read_spef -corner slow $::env(ECO_SLOW_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The change is made in metal alone: cells are only connected anew, so the list of cells with
# their masters, places and orientations must come out as it went in.
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $cells
}
set start_cells [cell_list]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc iterm {inst pin} {
  set found [$inst findITerm $pin]
  if {$found eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  return $found
}
proc spare {group role} {
  instance [format "spare_g%03d_%s" $group $role]
}
proc net_of {inst pin} {
  set net [[iterm $inst $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "eco: [$net getName] has no driver"
}

# every net whose pins change, for the incremental route and the report
set touched {}
set new_nets {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: a net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  touch $net
  return $net
}
# Spare gates and their tie nets are held dont_touch, which the edit lifts for its moment.
proc with_held {inst nets body} {
  set held [list [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach net $nets {
    lappend held [$net isDoNotTouch]
    $net setDoNotTouch 0
  }
  uplevel 1 $body
  $inst setDoNotTouch [lindex $held 0]
  foreach net $nets flag [lrange $held 1 end] {
    $net setDoNotTouch $flag
  }
}
proc attach {inst pin net} {
  set term [iterm $inst $pin]
  set old [$term getNet]
  touch $old
  touch $net
  with_held $inst [lsearch -all -inline -not -exact [list $old $net] NULL] {
    $term disconnect
    $term connect $net
  }
}
proc detach {inst pin} {
  set term [iterm $inst $pin]
  touch [$term getNet]
  with_held $inst [list [$term getNet]] {
    $term disconnect
  }
}
# a spare gate's output on a new net of its own
proc drive {inst pin name} {
  set net [new_net $name]
  attach $inst $pin $net
  return $net
}
# a spare gate of a group with its inputs given as pin and net pairs, driving a new net
proc gate {group role inputs name} {
  set inst [spare $group $role]
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  drive $inst Y $name
}

# reset nets
# The clk side's reset leaves its synchronizer's last stage, whose inverting output is high in
# reset, and reaches the logic through buffers and inverters. Each net of that tree is named
# by its polarity.
set reset_polarity [dict create]
set queue [list [list [net_of [instance {u_rst_sync.stage[1]$_DFF_P_}] QN] reset]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net polarity
  if {[dict exists $reset_polarity [$net getName]]} continue
  dict set reset_polarity [$net getName] $polarity
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] -> kind]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set next [expr {$kind eq "INV" ? ($polarity eq "reset" ? "reset_n" : "reset") : $polarity}]
        lappend queue [list [$out getNet] $next]
      }
    }
  }
}
puts "eco: [dict size $reset_polarity] nets in the clk side's reset tree"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# The reset net of a polarity that reaches a cell first: its driver's arrival at SS on the third
# revision's parasitics, with 2 ps for each um from the cell to the net's nearest pin. The net
# must be driven by a buffer or an inverter, and the new pin and wire, scaled onto the net's
# present slew, must leave it under 60 ps.
proc reset_near {inst polarity} {
  lassign [centre $inst] x y
  set best ""
  dict for {name kind} $::reset_polarity {
    if {$kind ne $polarity} continue
    set net [$::block findNet $name]
    set distance ""
    set driver ""
    foreach term [$net getITerms] {
      lassign [centre [$term getInst]] px py
      set span [expr {(abs($px - $x) + abs($py - $y)) / double($::dbu)}]
      if {$distance eq "" || $span < $distance} {
        set distance $span
      }
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] || $distance > 30} continue
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max]
    set capacitance [get_property [get_nets -of_objects $pin] capacitance]
    set slew [expr {[get_property $pin slew_max] * ($capacitance + 0.6 + 0.174 * $distance) / $capacitance}]
    if {$slew > 60} continue
    set cost [expr {$arrival + 2.0 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name]
    }
  }
  if {$best eq ""} {
    error "eco: no $polarity net within 30 um of [$inst getName] can take another load"
  }
  puts [format "eco: %s takes %s" [$inst getName] [lindex $best 1]]
  $::block findNet [lindex $best 1]
}

# freeze register
# The spare flip-flop of the group beside LB_ENABLE's register takes that register's clock leaf
# and joins its scan chain just ahead of it.
set freeze_group 55
set control [instance {u_registers.lb_enable$_SDFFE_PP1P_}]
set freeze [spare $freeze_group dff0]
attach $freeze CLK [net_of $control CLK]
attach $freeze SE [net_of $control SE]
attach $freeze SI [net_of $control SI]
set freeze_qn [drive $freeze QN rev4_count_freeze_qn]
attach $control SI $freeze_qn

# QN feeds only the chain and one buffer of its own group, which carries the other loads.
set freeze_n [gate $freeze_group buf0 [list A $freeze_qn] rev4_count_freeze_n]
set count_freeze [gate $freeze_group inv1 [list A $freeze_n] rev4_count_freeze]

# freeze register's next state
# A write to CONTROL with reset released loads bit 1 of the write data, a reset clears the bit,
# and otherwise it holds. The read multiplexer's decode of the address pairs gives CONTROL's
# address match, and the register file's decode the write.
set read_group 53
set address_pairs [list [net_of [instance rev3__12808_] Y] [net_of [instance rev3__12818_] Y]]
set write_select_n [gate $read_group nand1 [list A [lindex $address_pairs 0] B [lindex $address_pairs 1]] rev4_control_select_n]
set write_n [net_of [instance rebuffer17669] Y]
set write_data [net_of [instance rebuffer24718] Y]
set control_write [gate $freeze_group nor0 [list A $write_select_n B $write_n] rev4_control_write]
set load_n [gate $freeze_group nand0 [list A $control_write B [reset_near [spare $freeze_group nand0] reset_n]] rev4_control_load_n]
set load [gate $freeze_group inv0 [list A $load_n] rev4_control_load]
set next_n [gate $freeze_group oai0 [list A1 $load A2 $count_freeze B1 $load_n B2 $write_data] rev4_count_freeze_next_n]
attach $freeze D [gate $freeze_group nor1 [list A $next_n B [reset_near [spare $freeze_group nor1] reset]] rev4_count_freeze_next]

# counter stop
# The event registers clear in reset through a gate of their own. That gate's reset input moves
# to a net that is high in reset or while COUNT_FREEZE is set (stop), or to its inverse (run),
# after its polarity. COUNT_FREEZE runs along the register file through spare buffers, and each
# group that serves event registers combines it with a reset net of its own, which arrives early
# enough to keep the reset paths' slack.
set taps [dict create]
proc tap {group polarity net} {
  dict set ::taps $group $polarity $net
}
# a spare buffer or inverter on one net
proc repeat {group role from name} {
  gate $group $role [list A $from] $name
}
proc run_from {group freeze_in} {
  gate $group nor0 [list A $freeze_in B [reset_near [spare $group nor0] reset]] [format rev4_count_run_g%03d $group]
}

# Stretches of the trunk between groups end on buffers alone, and each group's NOR2 sits behind
# a buffer of its own, since a NOR2 input is a heavy load and the slews add up along the trunk.
set trunk [repeat 55 buf1 $count_freeze rev4_count_freeze_g055]
set trunk [repeat 2 buf1 $trunk rev4_count_freeze_g002]
tap 2 run [run_from 2 [repeat 2 buf0 $trunk rev4_count_freeze_g002_local]]
set trunk [repeat 33 buf0 $trunk rev4_count_freeze_g033]

set trunk [repeat 12 buf1 $trunk rev4_count_freeze_g012]
set branch [repeat 12 buf0 $trunk rev4_count_freeze_g012_local]
set run [run_from 12 $branch]
tap 12 run $run
tap 12 stop [repeat 12 inv0 $run rev4_count_stop_g012]
tap 39 run [run_from 39 [repeat 39 buf0 $branch rev4_count_freeze_g039_local]]

set trunk [repeat 40 buf1 $trunk rev4_count_freeze_g040]
tap 40 run [run_from 40 [repeat 40 buf0 $trunk rev4_count_freeze_g040_local]]

set trunk [repeat 13 buf1 $trunk rev4_count_freeze_g013]
tap 13 run [run_from 13 [repeat 13 buf0 $trunk rev4_count_freeze_g013_local]]

set run [run_from 43 [repeat 43 buf0 $trunk rev4_count_freeze_g043_local]]
tap 43 run $run
tap 43 stop [repeat 43 inv0 $run rev4_count_stop_g043]

# the eleven event register bits, each with the group that serves it
# Where the reset gate feeds only its event register, its reset input moves to the group's stop
# or run net. Where synthesis shares it with other logic, the register's D is gated instead, by a
# NAND2 with the group's run net and an inverter.
set event_taps {
  {event_q[2][0]} {12 gate}
  {event_q[3][0]} {39 gate}
  {event_q[4][0]} {40 run}
  {event_q[4][1]} {13 run}
  {event_q[5][0]} {43 stop}
  {event_q[6][0]} {12 stop}
  {event_q[7][0]} {13 run}
  {event_q[8][0]} {2 run}
  {event_q[9][0]} {43 run}
  {event_q[10][0]} {40 run}
  {event_q[11][0]} {2 gate}
}
# the loads that a net reaches through buffers
proc final_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[final_loads [net_of $inst Y]]
    } else {
      lappend loads $term
    }
  }
  return $loads
}
# the event registers by their RTL names, which synthesis suffixed with the kind of flip-flop
set event_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_registers\.(event_q\[\d+\]\[\d+\])\$} [string map {\\ ""} [$inst getName]] -> register] &&
      [[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_R"} {
    dict set event_flops $register $inst
  }
}
foreach {register source} $event_taps {
  if {![dict exists $event_flops $register]} {
    error "eco: no register u_registers.$register"
  }
  set flop [dict get $event_flops $register]

  # the gate that applies the reset, behind the buffers in front of D
  set net [net_of $flop D]
  set driver [driver_of $net]
  while {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [net_of $driver A]]
  }
  set reset_pins {}
  foreach term [$driver getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [dict exists $reset_polarity [[$term getNet] getName]]} {
      lappend reset_pins [[$term getMTerm] getName] [dict get $reset_polarity [[$term getNet] getName]]
    }
  }
  if {[llength $reset_pins] != 2} {
    error "eco: the gate [$driver getName] in front of $register has [expr {[llength $reset_pins] / 2}] reset inputs"
  }
  lassign $reset_pins pin polarity
  set shared [expr {[llength [final_loads [net_of $driver Y]]] > 1}]
  lassign $source group kind

  if {$kind eq "gate"} {
    if {!$shared} {
      error "eco: the reset gate [$driver getName] of $register feeds it alone, and its table gates D"
    }
    set name [string trimright [regsub -all {[][]+} $register _] _]
    set held_n [gate $group nand0 [list A [net_of $flop D] B [dict get $taps $group run]] rev4_${name}_n]
    attach $flop D [gate $group inv1 [list A $held_n] rev4_$name]
    puts "eco: $register: D gated by group $group, since [$driver getName] also feeds other logic"
    continue
  }
  if {$shared} {
    error "eco: the reset gate [$driver getName] of $register also feeds other logic"
  }
  set wanted [expr {$polarity eq "reset" ? "stop" : "run"}]
  if {![string match $wanted* $kind]} {
    error "eco: $register needs a $wanted net, and its table names $kind"
  }
  attach $driver $pin [dict get $taps $group $kind]
  puts "eco: $register: [$driver getName] ([[$driver getMaster] getName]) $pin from $polarity to [[dict get $taps $group $kind] getName]"
}

# read multiplexer, bit 1
# CONTROL reads COUNT_FREEZE in bit 1. The new term joins bit 1 of the read data ahead of the
# clk-side read-data register.
set capture_gate [driver_of [net_of [instance {u_reg_port.clk_rdata\[1\]$_DFFE_PP_}] D]]
set read_bit [net_of $capture_gate A1]
set read_bit_n [gate $read_group inv0 [list A $read_bit] rev4_read_bit1_n]
set read_select_n [gate $read_group nand0 [list A [lindex $address_pairs 0] B [lindex $address_pairs 1]] rev4_read_select_n]
attach $capture_gate A1 [gate $read_group oai0 [list A1 $read_bit_n B1 $read_select_n B2 $freeze_n] rev4_read_bit1]

# revision
# REVISION reads 4: bits 0 and 1 move to their low twins and bit 2 to its high twin.
foreach {bit twin pin} {0 rev3_revision0_tielo L 1 rev3_revision1_tielo L 2 rev3_revision2_tiehi H} {
  set tie [instance "rev3_u_registers.g_revision_${bit}_.u_tie.g_cell.u_cell"]
  set old [net_of $tie [expr {$pin eq "L" ? "H" : "L"}]]
  set net [new_net rev4_revision$bit]
  attach [instance $twin] $pin $net
  foreach term [$old getITerms] {
    if {[$term isInputSignal]} {
      attach [$term getInst] [[$term getMTerm] getName] $net
    }
  }
  detach $tie [expr {$pin eq "L" ? "H" : "L"}]
  odb::dbNet_destroy $old
  set touched [lsearch -all -inline -not -exact $touched $old]
}

# load of each new net
# Wire is taken as the rectilinear spanning tree of the pins at 0.174 fF/um. The limits are the
# loads at which each driver's output transition reaches 75 ps at SS with a 75 ps input slew,
# from the SS Liberty.
set limits {INVx2_ASAP7_75t_R 8.53 BUFx2_ASAP7_75t_R 9.76 NOR2x2_ASAP7_75t_R 7.98 NAND2x2_ASAP7_75t_R 7.51
  XOR2x2_ASAP7_75t_R 9.44 OAI22x1_ASAP7_75t_R 3.20 AOI22x1_ASAP7_75t_R 3.43 SDFHx1_ASAP7_75t_R 4.08}
if {[info exists ::env(REV4_PLANTED_NET)] && $::env(REV4_PLANTED_NET) ne ""} {
  # a planted fault for the stage's own test: a far group's buffer on the freeze register's QN
  attach [spare $::env(REV4_PLANTED_NET) buf1] A $freeze_qn
}
proc span {points} {
  set length 0
  set tree [list [lindex $points 0]]
  set rest [lrange $points 1 end]
  while {[llength $rest]} {
    set best ""
    foreach point $rest {
      foreach node $tree {
        set distance [expr {abs([lindex $point 0] - [lindex $node 0]) + abs([lindex $point 1] - [lindex $node 1])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $point]
        }
      }
    }
    set length [expr {$length + [lindex $best 0]}]
    lappend tree [lindex $best 1]
    set rest [lsearch -all -inline -not -exact $rest [lindex $best 1]]
  }
  return $length
}
set over 0
foreach net $new_nets {
  set points {}
  set pins 0.0
  set driver ""
  foreach term [$net getITerms] {
    lappend points [centre [$term getInst]]
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getMaster]
      continue
    }
    set lib_pin [lindex [get_lib_pins "*/[[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]"] 0]
    set capacitance [get_property $lib_pin capacitance]
    set pins [expr {$pins + $capacitance}]
  }
  if {$driver eq ""} {
    error "eco: the new net [$net getName] has no driver"
  }
  if {[llength $points] < 2} {
    error "eco: the new net [$net getName] has no load"
  }
  set wire [expr {[span $points] / double($::dbu)}]
  set load [expr {$pins + 0.174 * $wire}]
  # a tie cell's constant has no transition to keep
  if {[string match TIE* [$driver getName]]} {
    puts [format "eco: net %-28s %-20s %2d loads %5.1f um %5.2f fF, a constant" [$net getName] [$driver getName] \
      [expr {[llength [$net getITerms]] - 1}] $wire $load]
    continue
  }
  set limit [dict get $limits [$driver getName]]
  puts [format "eco: net %-28s %-20s %2d loads %5.1f um %5.2f fF, limit %5.2f fF" [$net getName] [$driver getName] \
    [expr {[llength [$net getITerms]] - 1}] $wire $load $limit]
  if {$load > $limit} {
    puts "eco: [$net getName] is over its load limit"
    incr over
  }
}
if {$over} {
  error "eco: $over new nets over their load limits"
}

# no cell moved, resized, added or removed
if {[cell_list] ne $start_cells} {
  error "eco: the cells changed"
}

# used spare cells
set used {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> group role] && $role ni {tiehi tielo}} {
    set out ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set out [$term getNet]
      }
    }
    if {$out ne "NULL"} {
      lappend used [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
}
set channel [open $::env(ECO_REPORTS)/spares_used.txt w]
foreach entry [lsort -index 0 $used] {
  puts $channel "l1d_cache [lindex $entry 0]  # [lindex $entry 1]"
}
close $channel
puts "eco: [llength $used] spare cells used, [llength $new_nets] new nets, [llength $touched] nets with changed pins"

# route
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_REPORTS)/route_drc.rpt] > 0} {
  error "eco: the router left violations, listed in $::env(ECO_REPORTS)/route_drc.rpt"
}
if {[cell_list] ne $start_cells} {
  error "eco: the router changed the cells"
}

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
