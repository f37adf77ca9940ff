set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# top of the band
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_bank"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

proc cells_of {block patterns} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# gates that feed a net, back to the registers and ports
proc fan_in {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
        lappend found $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Each region holds registers found by name and the logic between them and their ports. The
# logic has no names of its own after synthesis, so it is found through the timing graph.
proc fence {block name cells boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set count 0
  foreach inst [lsort -unique $cells] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    set area [expr {$area + [$master getArea]}]
    incr count
  }
  set dbu [$block getDbUnitsPerMicron]
  set room 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    lassign $box x1 y1 x2 y2
    set room [expr {$room + double($x2 - $x1) * ($y2 - $y1)}]
  }
  puts [format "regions: %s holds %d cells of %.1f um2 in %.1f um2" $name $count \
    [expr {$area / $dbu / $dbu}] [expr {$room / $dbu / $dbu}]]
}

# fill and evict port registers at the east edge
# The evict outputs have 530 ps of output delay and the fill inputs 590 ps of input delay, so
# their registers and the gates that show the evict buffer stand next to the pins. The 512 bits of the fill buffer are left out, because
# each chunk is best placed between the pins and its own bank.
set east [expr {[$die xMax] - round($::env(TOP_EAST_REGION) * $dbu)}]
set registers [cells_of $block {u_fill_ctrl.port_* u_fill_ctrl.accepted* u_fill_ctrl.fill_ready*
  u_fill_ctrl.evict_buffer* u_fill_ctrl.evict_line_out* u_fill_ctrl.evict_shown* u_fill_ctrl.evict_valid*
  u_fill_ctrl.evict_taken* u_line_buffers.fill_set_q*}]
set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match evict_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    lappend outputs [$bterm getNet]
  }
}
set logic [fan_in $outputs]
fence $block east_ports [concat $registers $logic] [list [list $east [$die yMin] [$die xMax] $band_top]]

# register port and its reset synchronizer at the southwest corner, beside their pins
set corner [expr {round($::env(TOP_CORNER_REGION) * $dbu)}]
set registers [cells_of $block {u_reg_port.* u_reg_rst_sync.*}]
fence $block register_port $registers [list [list [$die xMin] [$die yMin] [expr {[$die xMin] + $corner}] \
  [expr {[$die yMin] + $corner}]]]

# fill buffer, chunk by chunk between the east pins and its bank
# A chunk has the port's 446 ps after its input delay to reach the buffer, and about 530 ps
# from the buffer to the bank's input register, so it is placed that share of the way from
# the pins to the bank's pins.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_bank"} {
    lappend banks [$inst getName]
  }
}
set chunks [dict create]
foreach inst [cells_of $block {u_fill_ctrl.buffer*}] {
  if {[regexp {buffer\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict lappend chunks [expr {$bit / 128}] $inst
  }
}
set half [expr {round($::env(TOP_FILL_REGION) * $dbu / 2)}]
foreach name [lsort -dictionary $banks] {
  set index [string index $name end]
  set box [[$block findInst $name] getBBox]
  set pins [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle [expr {round([$die xMax] - $::env(TOP_FILL_SPLIT) * ([$die xMax] - $pins))}]
  set west [expr {max([$die xMin], $middle - $half)}]
  set east [expr {min([$die xMax], $middle + $half)}]
  fence $block fill_chunk_$index [dict get $chunks $index] [list [list $west [$die yMin] $east $band_top]]
}
