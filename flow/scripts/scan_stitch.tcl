set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# the clock port behind clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $cell]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the first register or port behind buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
      return [list register [$inst getName]]
    }
    if {![regexp {^(BUF|INV)} $cell]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flip-flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan_stitch.tcl: no clock port reaches [$inst getName]"
  }
  dict lappend domains $root $inst
}

# Synchronizer first stages: registers loaded from an asynchronous input or from a register
# of the other clock. A chain must not end on one, so each is followed by its second stage.
set async_inputs [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
set domain_of {}
dict for {root insts} $domains {
  foreach inst $insts {
    dict set domain_of [$inst getName] $root
  }
}
set next_stage {}
dict for {root insts} $domains {
  foreach inst $insts {
    lassign [source_of [[$inst findITerm D] getNet]] kind name
    set first 0
    if {$kind eq "port" && $name in $async_inputs} {
      set first 1
    } elseif {$kind eq "register" && [dict get $domain_of $name] ne $root} {
      set first 1
    }
    if {!$first} continue
    dict set next_stage [$inst getName] ""
  }
}
dict for {root insts} $domains {
  foreach inst $insts {
    lassign [source_of [[$inst findITerm D] getNet]] kind name
    if {$kind eq "register" && [dict exists $next_stage $name]} {
      dict set next_stage $name [$inst getName]
    }
  }
}

# order along rows of bands from the south, alternating direction
set band [expr {int($::env(SCAN_BAND) * $dbu)}]
proc by_location {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }
}

proc follow_stages {order next_stage} {
  set seconds {}
  dict for {first second} $next_stage {
    if {$second ne ""} {
      dict set seconds $second $first
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    lappend result $inst
    if {[dict exists $next_stage $name] && [dict get $next_stage $name] ne ""} {
      lappend result [[$inst getBlock] findInst [dict get $next_stage $name]]
    }
  }
  return $result
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set chained 0
foreach {root input output} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $root]} {
    error "scan_stitch.tcl: no scan flip-flops on $root"
  }
  set chain [follow_stages [by_location [dict get $domains $root] $band] $next_stage]
  if {[dict exists $next_stage [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }

  set net [port_net $block $input]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $block $inst]
  }

  # scan_out is tied low in the RTL, and the tie cell goes with its old net
  set bterm [$block findBTerm $output]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set loads [llength [lmap iterm [$old getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]]
    if {!$loads} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan_stitch: $input to $output through [llength $chain] flip-flops on $root"
  incr chained [llength $chain]
  dict unset domains $root
}
if {[dict size $domains]} {
  error "scan_stitch.tcl: no chain for the flip-flops on [dict keys $domains]"
}

# scan_en tree: clusters of sinks by recursive halving, a buffer at each centre
set enable [port_net $block scan_en]
set sinks {}
set pending [list $enable]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        lappend pending $out
      }
      continue
    }
    lassign [center $inst] x y
    lappend sinks [list $iterm $x $y]
  }
}

proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  concat [clusters [lrange $sorted 0 $half-1] $size] [clusters [lrange $sorted $half end] $size]
}

set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set level 0
set tree {}
set items $sinks
while {[llength $items] > $::env(SCAN_ENABLE_FANOUT)} {
  set drivers {}
  set index 0
  foreach cluster [clusters $items $::env(SCAN_ENABLE_FANOUT)] {
    set name "scan_en_tree_${level}_$index"
    set inst [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend tree $inst
    lappend drivers [list [$inst findITerm A] $x $y]
    incr index
  }
  set items $drivers
  incr level
}
foreach item $items {
  set iterm [lindex $item 0]
  $iterm disconnect
  $iterm connect $enable
}
# The tree is held, because the flow's global placement strips buffers that are not.
foreach inst $tree {
  $inst setDoNotTouch 1
}
global_connect
puts "scan_stitch: $chained flip-flops chained, scan_en tree of $level levels for [llength $sinks] pins"
