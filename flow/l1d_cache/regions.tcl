set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# band, RAM span and the free height of the east edge
set band_top [$die yMax]
set east_top [$die yMax]
set ram_top [$die yMin]
set ram_east [$die xMin]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] eq "l1d_bank"} {
    set band_top [expr {min($band_top, [$box yMin])}]
    if {[$box xMax] >= [$die xMax]} {
      set east_top [expr {min($east_top, [$box yMin])}]
    }
  } else {
    set ram_top [expr {max($ram_top, [$box yMax])}]
    set ram_east [expr {max($ram_east, [$box xMax])}]
  }
}

proc cells_of {patterns} {
  set cells {}
  foreach pattern $patterns {
    lappend cells {*}[get_cells -quiet $pattern]
  }
  return $cells
}

# Each region holds registers found by name and the logic between them and their ports. The
# logic has no names of its own after synthesis, so it is found through the timing graph.
proc fence {block name cells boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  set count 0
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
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
# The evict outputs have 530 ps of output delay, so their registers and the gates that show
# the buffer stand next to the pins. The fill port's registers take the 512 data bits, which
# only then go west to the banks.
set east [expr {[$die xMax] - round($::env(TOP_EAST_REGION) * $dbu)}]
set registers [cells_of {u_fill_ctrl.buffer* u_fill_ctrl.port_* u_fill_ctrl.accepted* u_fill_ctrl.fill_ready*
  u_fill_ctrl.u_port_gate* u_fill_ctrl.evict_buffer* u_fill_ctrl.evict_line_out* u_fill_ctrl.evict_shown*
  u_fill_ctrl.evict_valid* u_fill_ctrl.evict_taken*}]
set logic [get_cells -quiet [all_fanin -flat -only_cells -to [get_ports {evict_* fill_ready} -filter "direction == output"]]]
fence $block east_ports [concat $registers $logic] [list [list $east [$die yMin] [$die xMax] $east_top]]

# register port and reset synchronizers at the southwest corner, beside their pins
set corner [round($::env(TOP_CORNER_REGION) * $dbu)]
set registers [cells_of {u_reg_port.* u_reg_rst_sync.* u_rst_sync.*}]
fence $block register_port $registers [list [list [$die xMin] [$die yMin] [expr {[$die xMin] + $corner - $halo}] \
  [expr {[$die yMin] + $corner}]]]

# cycle 0 of the loads between the west pins and the tag RAMs
# The address goes from the west pins through the line-buffer match into the registers of
# cycle 1, so the buffer tags and the match lie in the west column and over the RAMs.
set registers [cells_of {u_line_buffers.entry_line* u_line_buffers.entry_valid* u_load_ctrl.s1_buffer*
  u_load_ctrl.s1_alloc* u_load_ctrl.s1_owner* u_load_ctrl.s1_sharer* u_load_ctrl.s1_wait* u_load_ctrl.win_new*
  u_load_ctrl.ld*_req_ready*}]
set endpoints {}
foreach cell [cells_of {u_load_ctrl.s1_buffer_match* u_load_ctrl.s1_alloc*}] {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend endpoints $pin
    }
  }
}
set logic [get_cells -quiet [all_fanin -flat -only_cells -to $endpoints]]
set column [expr {[$die xMin] + round($::env(TOP_RAM_CHANNEL) * $dbu) - $halo}]
fence $block load_match [concat $registers $logic] [list \
  [list [$die xMin] [expr {[$die yMin] + $corner}] $column $band_top] \
  [list $column [expr {$ram_top + $halo}] [expr {$ram_east + $halo}] $band_top]]
