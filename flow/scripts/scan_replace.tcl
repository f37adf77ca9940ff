set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} continue
  if {![regexp {^DFFHQNx1_(ASAP7_75t_.*)$} [$master getName] -> suffix]} {
    if {[string match DFF* [$master getName]]} {
      error "scan_replace.tcl: [$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  # The twin keeps the instance name, so that registers still pair with the RTL's.
  set twin [odb::dbInst_create $block [$db findMaster SDFHx1_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flip-flops replaced by SDFHx1"
