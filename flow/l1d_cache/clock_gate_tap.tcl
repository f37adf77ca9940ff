# The builder balances no gated branch with the rest of the tree. Behind the fill buffer's
# clock gate the registers came 140 ps after the mean at SS, far outside the 5% of the period
# that the port registers may stray, so the gate takes its clock from a point of the tree early
# enough to make up its own branch.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {iterm} {
  set name [string map {\\ "" [ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  get_property [get_pins $name] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# flip-flop clock pins behind a net, and the nets on the way
proc branch_sinks {net {nets_name ""}} {
  if {$nets_name ne ""} {
    upvar $nets_name seen
  }
  set seen {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match SDF* [$master getName]]} {
          lappend sinks $iterm
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

set root [[$block findBTerm clk] getNet]
set registers [lmap iterm [branch_sinks $root tree_nets] { arrival $iterm }]
set target_mean [mean $registers]

foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_pin [$gate findITerm CLK]
  set gated_net [[$gate findITerm GCLK] getNet]
  set behind [lmap iterm [branch_sinks $gated_net branch_nets] { arrival $iterm }]
  if {![llength $behind]} continue
  set branch [expr {[mean $behind] - [arrival $clock_pin]}]
  set wanted [expr {$target_mean - $branch}]

  # Every net of the tree before the gate is a candidate. The wire to the gate is priced at the
  # trunk's spacing of one buffer stage per 60 um, about 25 ps at SS.
  lassign [$gate getLocation] gate_x gate_y
  set best ""
  set best_error 1e9
  foreach net $tree_nets {
    foreach output [$net getITerms] {
      if {![$output isOutputSignal]} continue
      set inst [$output getInst]
      lassign [$inst getLocation] x y
      set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
      set error [expr {abs([arrival $output] + 25.0 * $distance / 60.0 - $wanted)}]
      if {$error < $best_error} {
        set best $output
        set best_error $error
      }
    }
  }
  if {$best eq ""} continue

  # a chain of trunk buffers from the tap to the gate, one per trunk spacing, the last at the gate
  set before [arrival $clock_pin]
  set source [$best getInst]
  lassign [$source getLocation] x0 y0
  set length [expr {abs($gate_x - $x0) + abs($gate_y - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / ($::env(CLOCK_TRUNK_SPACING) * $dbu))))}]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  set net [$best getNet]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set buffer [odb::dbInst_create $block $master "clk_gate_tap_$stage"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clk_gate_tap_${stage}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x0 + $share * ($gate_x - $x0))}] [expr {round($y0 + $share * ($gate_y - $y0))}]
    $buffer setPlacementStatus PLACED
  }
  $clock_pin disconnect
  $clock_pin connect $net
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set moved [lmap iterm [branch_sinks $gated_net] { arrival $iterm }]
  puts [format "clock_gate_tap: %s from %.1f to %.1f ps, %d buffers from %s, its registers at %.1f ps against the mean of %.1f ps" \
    [$gate getName] $before [arrival $clock_pin] $stages [[$best getNet] getName] [mean $moved] $target_mean]
}

source [file join [file dirname [info script]] ../scripts/cts_post.tcl]
