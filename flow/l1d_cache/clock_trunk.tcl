# fill and evict outputs
# These ports carry 10 fF, twice the others, and their drivers are held from the tree on and
# can no longer be sized, so none is left weaker than a BUFx4f.
foreach port [get_ports {fill_* evict_*} -filter "direction == output"] {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set name [get_full_name [get_lib_cells -of_objects $cell]]
  if {[regexp {BUFx(\d+)f?_ASAP7_75t_(\w)$} $name -> drive flavour] && $drive < 4} {
    replace_cell $cell [get_lib_cells */BUFx4f_ASAP7_75t_$flavour]
  }
}

source [file join [file dirname [info script]] ../scripts/cts_pre.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# trunk from the clock pin at the southwest corner to the middle of the band
set clock_port [$block findBTerm $::env(CLOCK_TRUNK_PORT)]
set port_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found start_x start_y
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l1d_bank"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}
set end_x [expr {([$die xMin] + [$die xMax]) / 2}]
set end_y [expr {([$die yMin] + $band_top) / 2}]

# The trunk runs east at the height of the pin, then north, with buffers evenly spaced and the
# last one at the end. Its nets take a suffix, because a netlist cannot hold a wire and a cell
# of one name.
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set stages [expr {int(ceil(double($length) / ($::env(CLOCK_TRUNK_SPACING) * $dbu)))}]
set step [expr {double($length) / $stages}]
set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set net $port_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$stage * $step}]
  set east [expr {abs($end_x - $start_x)}]
  if {$along <= $east} {
    set x [expr {round($start_x + $along)}]
    set y $start_y
  } else {
    set x $end_x
    set y [expr {round($start_y + ($along - $east) * ($end_y > $start_y ? 1 : -1))}]
  }
  set buffer [odb::dbInst_create $block $master "clk_trunk_$stage"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clk_trunk_${stage}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $net
}
global_connect
puts [format "clock_trunk: %d buffers over %.1f um to (%.1f, %.1f) um, %d sinks" $stages [expr {double($length) / $dbu}] \
  [expr {double($end_x) / $dbu}] [expr {double($end_y) / $dbu}] [llength $sinks]]

# The tree is built from the trunk's end. Every clock net that is to get a tree must be named,
# because the builder leaves the others as they stand.
set tree_nets [list [$net getName]]
foreach port $::env(CLOCK_TREE_PORTS) {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# The gated clock of the fill buffer reaches registers spread over the east half of the band,
# and a clock gate's output gets a tree only when it is named here.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend tree_nets [[$iterm getNet] getName]
      puts "clock_trunk: gated clock [[$iterm getNet] getName] of [$inst getName] gets a tree"
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
