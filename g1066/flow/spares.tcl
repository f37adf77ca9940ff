# Spare groups of the grade, placed before detailed placement so that later fixes can be made in
# metal alone. Each group is the third revision's: two INVx2, two NAND2x2, two NOR2x2, an XOR2x2,
# an AOI22x1, an OAI22x1, two BUFx2 and an SDFHx1, with a TIEHI and a TIELO that hold every input.
# NAND and AOI inputs are tied high and the rest low, so that every output is defined. Gates are
# held dont_touch; the flip-flop's clock is tied, and it is left free because the tree builder
# stops at a dont_touch flip-flop. Each REVISION bit's tie cell gets a twin of the other polarity.
# The flow sources this inside a procedure, so the names that the procedures below share are global.
global block db dbu
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares.tcl: no cell $name"
  }
  return $found
}
proc spare_inst {master_name name x y} {
  if {[$::block findInst $name] ne "NULL"} {
    error "spares.tcl: an instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [spare_master $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spares.tcl: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}
proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Groups stand on a triangular grid whose points lie at most 23 um from any place, kept where a
# register or port buffer lies within 25 um, with a group at each register still further than
# 21 um from a point, and two each in the register port and the register file.
set reach [expr {23 * $dbu}]
set spacing [expr {int(sqrt(3) * $reach)}]
set row_pitch [expr {int(1.5 * $reach)}]
set core [$block getCoreArea]
set ::spare_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_blocks [$inst getBBox]
  }
}
proc inside_block {x y} {
  foreach box $::spare_blocks {
    if {$x > [$box xMin] - 2000 && $x < [$box xMax] + 2000 && $y > [$box yMin] - 2000 && $y < [$box yMax] + 2000} {
      return 1
    }
  }
  return 0
}
set targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
  set name [$master getName]
  set target [expr {[string match DFF* $name] || [string match SDF* $name]}]
  if {!$target && [string match BUF* $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]]} {
        set target 1
      }
    }
  }
  if {$target} {
    lappend targets [spare_centre $inst]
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
      lassign [spare_centre $inst] x y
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
set spare_area 0.0
foreach point $points {
  lassign $point x y
  set stem [format "spare_g%03d" [incr group]]
  set low [odb::dbNet_create $block ${stem}_low]
  set high [odb::dbNet_create $block ${stem}_high]
  set cells [list [spare_inst TIELOx1_ASAP7_75t_R ${stem}_tielo $x $y] [spare_inst TIEHIx1_ASAP7_75t_R ${stem}_tiehi $x $y]]
  spare_connect [lindex $cells 0] L $low
  spare_connect [lindex $cells 1] H $high
  foreach {cell kind inputs} $group_cells {
    set inst [spare_inst ${kind}_ASAP7_75t_R ${stem}_$cell $x $y]
    set net [expr {$kind in {NAND2x2 AOI22x1} ? $high : $low}]
    foreach input $inputs {
      spare_connect $inst $input $net
    }
    if {$kind ne "SDFHx1"} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# each REVISION bit's tie cell, with one of the other polarity beside it
set twins 0
foreach inst [$block getInsts] {
  if {![regexp {g_revision\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set kind [[$inst getMaster] getName]
  if {![string match TIE* $kind]} continue
  $inst setDoNotTouch 1
  set other [expr {[string match TIEHI* $kind] ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
  lassign [$inst getLocation] x y
  set twin [spare_inst $other "spare_revision${bit}_[string tolower [string range $other 0 4]]" $x $y]
  $twin setDoNotTouch 1
  incr twins
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d groups of 14 cells for %d registers and port buffers, %.1f um2 (%.2f%% of %.1f um2 of cells), %d revision twins" \
  [llength $points] [llength $targets] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $twins]
if {$spare_area >= 0.02 * $cell_area} {
  error "spares.tcl: the spare cells take 2% or more of the standard-cell area"
}
