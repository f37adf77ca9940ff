source [file join [file dirname [info script]] load.tcl]

read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set_dont_use $::env(ECO_DONT_USE)
report_state before

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix rev3_

proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}}
}
proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "eco: no cell $name"
  }
  return $found
}
proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc new_inst {master_name name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: an instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the second revision's cells, which keep their masters and places
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set added {}
set touched_nets {}

set fillers {}
foreach inst [$block getInsts] {
  set kind [$inst getMaster]
  if {[$kind getType] eq "CORE_SPACER" && [$kind getName] ni $fillers} {
    lappend fillers [$kind getName]
  }
}
remove_fillers
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
global_route -start_incremental

# changed cones
# The cones come from the netlist synthesized from the changed RTL. They end at registers,
# ports and macros, which the database has under the same names, and their gates are built
# beside the registers that they feed. Constants get a tie cell of their own.
set tied {}
set revision_ties {}
set cone_count 0
if {[info exists ::env(REV3_CONE)] && $::env(REV3_CONE) ne ""} {
  source $::env(REV3_CONE)
  set xs {}
  set ys {}
  foreach entry $cone_registers {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      error "eco: no register [lindex $entry 0] in the database"
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set cone_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set cone_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set constants 0
  # A cone reads a net of the second revision through a buffer of its own beside the driver,
  # so that the net's own loads and slew stay as they were.
  set leaf_buffers [dict create]
  proc leaf_buffer {net place} {
    if {[dict exists $::leaf_buffers [$net getName]]} {
      return [dict get $::leaf_buffers [$net getName]]
    }
    set name "${::prefix}leaf[expr {[dict size $::leaf_buffers] + 1}]"
    set branch [new_net ${name}_net]
    set buffer [new_inst BUFx2_ASAP7_75t_R $name {*}$place]
    connect $buffer A $net
    connect $buffer Y $branch
    lappend ::touched_nets $net
    dict set ::leaf_buffers [$net getName] $branch
    return $branch
  }
  proc reference_net {reference} {
    set words [lindex $reference 0]
    switch [lindex $words 0] {
      net {
        return [new_net [lindex $words 1]]
      }
      pin {
        set inst [$::block findInst [lindex $words 1]]
        if {$inst eq "NULL"} {
          error "eco: the cone reads [lindex $words 1], which the database lacks"
        }
        set iterm [$inst findITerm [lindex $words 2]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          set net [new_net "$::prefix[lindex $words 1]_[lindex $words 2]"]
          $iterm connect $net
        }
        return [leaf_buffer $net [centre $inst]]
      }
      port {
        set bterm [$::block findBTerm [lindex $words 1]]
        if {$bterm eq "NULL"} {
          error "eco: no port [lindex $words 1]"
        }
        return [leaf_buffer [$bterm getNet] [list $::cone_x $::cone_y]]
      }
      const {
        set name "${::prefix}constant[incr ::constants]"
        set net [new_net ${name}_net]
        set tie [new_inst [expr {[lindex $words 1] ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}] $name $::cone_x $::cone_y]
        connect $tie [expr {[lindex $words 1] ? "H" : "L"}] $net
        return $net
      }
    }
    error "eco: cannot read the cone reference $reference"
  }
  foreach entry $cone_cells {
    lassign $entry name master_name terms
    set inst [new_inst $master_name $name $cone_x $cone_y]
    incr cone_count
    foreach term $terms {
      connect $inst [lindex $term 0] [reference_net [lrange $term 1 end]]
    }
    if {[string match TIE* $master_name]} {
      lappend revision_ties $inst
    }
  }

  # the changed registers read their new cones, and what their old ones leave unloaded is tied
  set old_nets {}
  foreach entry $cone_registers {
    lassign $entry name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net [list $reference]]
  }
  while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    lappend touched_nets $net
    if {[loads $net] > 0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $tied [$inst getName]] || [[$inst getMaster] isBlock] || [string match *DFF* [[$inst getMaster] getName]]
          || [string match SDF* [[$inst getMaster] getName]]} continue
      lassign [centre $inst] x y
      set tie_name "${prefix}tied[expr {[dict size $tied] + 1}]_tielo"
      set tie_net [new_net ${tie_name}_net]
      connect [new_inst TIELOx1_ASAP7_75t_R $tie_name $x $y] L $tie_net
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lappend old_nets [$input getNet]
        $input disconnect
        $input connect $tie_net
      }
      $inst setDoNotTouch 1
      dict set tied [$inst getName] [[$inst getMaster] getName]
    }
  }

  # each revision bit's tie cell gets one of the other polarity beside it, so that a later
  # change of the value moves one connection
  foreach tie [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
    $tie setDoNotTouch 1
    set other [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
    if {![regexp {revision_(\d+)_} [$tie getName] -> bit]} {
      error "eco: no revision bit in the name [$tie getName]"
    }
    set name "${prefix}revision${bit}_[string tolower [string range $other 0 4]]"
    lassign [$tie getLocation] x y
    set twin [new_inst $other $name $x $y]
    $twin setDoNotTouch 1
    puts "eco: revision tie [$tie getName] ([[$tie getMaster] getName]) with $name beside it"
  }
}
puts "eco: $cone_count cells in the changed cones, [dict size $tied] gates left without loads and tied"

# spare groups
# Groups stand on a triangular grid whose points lie at most 23 um from any place, which keeps
# every register and port buffer within 25 um of a group, with more groups where a register is
# still too far and two each in the register port and the register file.
set reach [expr {23 * $dbu}]
set spacing [expr {int(sqrt(3) * $reach)}]
set row_pitch [expr {int(1.5 * $reach)}]
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
proc inside_block {x y} {
  foreach box $::blocks {
    if {$x > [$box xMin] - 2000 && $x < [$box xMax] + 2000 && $y > [$box yMin] - 2000 && $y < [$box yMax] + 2000} {
      return 1
    }
  }
  return 0
}
set targets {}
foreach inst [$block getInsts] {
  if {[dict exists $tied [$inst getName]] || [physical $inst] || [[$inst getMaster] isBlock]} continue
  set name [[$inst getMaster] getName]
  set target [expr {[string match DFF* $name] || [string match SDF* $name]}]
  if {!$target && [string match BUF* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        set target 1
      }
    }
  }
  if {$target && [string match spare_* [$inst getName]] == 0} {
    lappend targets [centre $inst]
  }
}
set points {}
set row 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y < [$core yMax]} {incr y $row_pitch} {
  set offset [expr {($row % 2) * $spacing / 2}]
  incr row
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax] + $spacing / 2} {incr x $spacing} {
    if {[inside_block $x $y]} continue
    foreach target $targets {
      if {hypot([lindex $target 0] - $x, [lindex $target 1] - $y) <= 25 * $dbu} {
        lappend points [list $x $y]
        break
      }
    }
  }
}
# a margin for the group's own width
set covered [expr {21 * $dbu}]
foreach target $targets {
  set near 0
  foreach point $points {
    if {hypot([lindex $target 0] - [lindex $point 0], [lindex $target 1] - [lindex $point 1]) <= $covered} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend points $target
  }
}
foreach pattern {u_reg_port.* u_registers.*} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} continue
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lappend points [list [expr {$x - 3000}] $y] [list [expr {$x + 3000}] $y]
}

set group_cells {
  inv0 INVx2 {A} inv1 INVx2 {A} nand0 NAND2x2 {A B} nand1 NAND2x2 {A B} nor0 NOR2x2 {A B} nor1 NOR2x2 {A B}
  xor0 XOR2x2 {A B} aoi0 AOI22x1 {A1 A2 B1 B2} oai0 OAI22x1 {A1 A2 B1 B2} buf0 BUFx2 {A} buf1 BUFx2 {A}
  dff0 SDFHx1 {CLK D SE SI}
}
set group 0
set spares {}
foreach point $points {
  lassign $point x y
  set stem [format "spare_g%03d" [incr group]]
  set low [new_net ${stem}_low]
  set high [new_net ${stem}_high]
  connect [new_inst TIELOx1_ASAP7_75t_R ${stem}_tielo $x $y] L $low
  connect [new_inst TIEHIx1_ASAP7_75t_R ${stem}_tiehi $x $y] H $high
  foreach {cell kind inputs} $group_cells {
    set inst [new_inst ${kind}_ASAP7_75t_R ${stem}_$cell $x $y]
    # NAND and AOI inputs high, the rest low, so that every output is defined
    set net [expr {$kind in {NAND2x2 AOI22x1} ? $high : $low}]
    foreach input $inputs {
      connect $inst $input $net
    }
    # The tree builder stops at a dont_touch flip-flop, so the spare flip-flop is left free.
    if {$kind ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
    lappend spares $inst
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
puts "eco: [llength $points] spare groups of [expr {[llength $group_cells] / 3 + 2}] cells for [llength $targets] registers and port buffers"

# new cells on free sites, the second revision's cells locked where they stand
proc legalize_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      $inst setPlacementStatus [lindex [dict get $::start $name] 2]
    }
  }
}
legalize_new

# new logic repaired alone
# The second revision's cells and nets are held, so that repair sizes new cells and buffers
# new nets only, on wire estimates from the placement.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before_repair [llength [$block getInsts]]
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && [lsearch -exact $added $inst] < 0} {
    lappend added $inst
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $before_repair}] buffers to the new logic"
legalize_new
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_nets [$iterm getNet]
    }
  }
}

# counts against the second revision, which must keep every cell's master and place
set moved 0
set resized 0
set removed 0
set added_area 0.0
set spare_area 0.0
set cell_area 0.0
proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
foreach inst [$block getInsts] {
  if {[physical $inst]} continue
  set kind [$inst getMaster]
  if {![$kind isBlock]} {
    set cell_area [expr {$cell_area + [area $kind]}]
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    set added_area [expr {$added_area + [area $kind]}]
    if {[string match spare_* $name]} {
      set spare_area [expr {$spare_area + [area $kind]}]
    }
    continue
  }
  lassign [dict get $start $name] was_master was_location
  if {$was_master ne [$kind getName]} {
    incr resized
  }
  if {$was_location ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name value} $start {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts [format "eco: cells added %d (%.3f um2, spare cells %.3f um2, %.2f%% of the %.1f um2 of standard cells), moved %d, resized %d, removed %d" \
  [llength $added] $added_area $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $moved $resized $removed]
if {$moved || $resized || $removed} {
  error "eco: a cell of the second revision was moved, resized or removed"
}
if {$spare_area >= 0.02 * $cell_area} {
  error "eco: the spare cells take 2% or more of the standard-cell area"
}

# wires of the nets whose pins changed
set rewired 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: wires of $rewired nets taken out, [llength [lsort -unique $touched_nets]] nets to route"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[file size $::env(ECO_REPORTS)/route_drc.rpt] > 0} {
  error "eco: the router left violations, listed in $::env(ECO_REPORTS)/route_drc.rpt"
}

filler_placement $fillers
global_connect
check_placement

set channel [open $::env(ECO_REPORTS)/spares.txt w]
foreach inst $spares {
  puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
dict for {name kind} $tied {
  puts $channel "$name $kind tied"
}
close $channel

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
