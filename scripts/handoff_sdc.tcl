# final database and parasitics at one corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# the top's constraints in one mode, behind the built tree, as sign-off reads them
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_EFFECTIVE)

set effective [open $::env(HANDOFF_EFFECTIVE)]
set text [read $effective]
close $effective
set out [open $::env(HANDOFF_REFERENCES) w]
puts $out "unit [sta::unit_scale time]"

proc named {pattern text} {
  set names {}
  foreach {words name} [regexp -all -inline -- $pattern $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# clock arrival at every reference pin, late and early, in the SDC's time unit
foreach name [named {-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  set pin [get_pins $name]
  puts $out "reference $name late [get_property $pin arrival_max_rise] early [get_property $pin arrival_min_rise]"
}

# master of every named cell, and how many instances it has
foreach name [named {\[get_cells \{([^\}]+)\}\]} $text] {
  set master [get_property [get_cells $name] ref_name]
  puts $out "cell $name master $master instances [llength [get_cells -hierarchical -filter "ref_name == $master"]]"
}
puts $out "end"
close $out
