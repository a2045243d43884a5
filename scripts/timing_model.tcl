proc fail {message} {
  puts "timing model   FAIL  $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_SLEWS VIEWS_LIBRARY VIEWS_MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_SLEWS)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
set channel [open $::env(VIEWS_SDC)]
set sdc [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $sdc]} {
  fail "$::env(VIEWS_SDC) sets a driving cell, whose delay would count into every arc"
}
source [file join [file dirname [info script]] port_arcs.tcl]

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_port_slews $::env(VIEWS_SLEWS)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)
set raw $::env(VIEWS_MODEL).raw
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name trg_top $raw

# arcs set to flat timing
# write_timing_model sets the SDC's derates aside, so its arcs miss the 5% OCV of sign-off. Every clock-to-output,
# setup and hold figure is replaced by flat timing of the same session, derates included. write_timing_model also
# takes the output loads away while it runs, and the nets' reduced parasitics keep that state until the SPEF is
# read again.
read_spef $::env(VIEWS_SPEF)
if {[catch {flat_port_arcs} flat]} {
  fail "flat timing: $flat"
}
if {[llength $::port_arcs_unmatched]} {
  fail "paths that a view cannot state: [lrange $::port_arcs_unmatched 0 4]"
}
set loads {}
foreach port [all_outputs] {
  dict set loads [get_full_name $port] [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
}

proc interpolate {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# A clock-to-output table is moved to flat timing at the pin capacitance plus the SDC's output load, and its slope
# over the load is raised by the SDC's late cell derate.
set late_derate 1.05
set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set pin ""
set group ""
set used {}
set raised {}
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set capacitance 0.0
  } elseif {[regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> value] && $group eq ""} {
    set capacitance $value
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> group]} {
    set index {}
  } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> text] && $group ne ""} {
    set index [split [string map {" " ""} $text] ,]
  } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent text] && $group ne ""
            && ![string match *_clock_tree_path $type]} {
    set values [split $text ,]
    set transition [expr {[string match *rise* $group] ? "rise" : "fall"}]
    set edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
    switch -glob $type {
      rising_edge - falling_edge { set kind clock_to_output }
      setup_* - hold_* { set kind [lindex [split $type _] 0] }
      default { fail "$pin has a $type arc, which flat timing does not give" }
    }
    set key [list $pin $kind $related $edge $transition]
    if {![dict exists $flat $key]} {
      fail "no flat path for the view's $pin $type $transition against $related"
    }
    set figure [dict get $flat $key]
    if {$kind eq "clock_to_output"} {
      set load [expr {$capacitance + [dict get $loads $pin]}]
      set model [interpolate $index $values $load]
      set values [lmap value $values { expr {$figure + $late_derate * ($value - $model)} }]
    } else {
      set model [lindex $values 0]
      set values [list $figure]
    }
    set line "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
    dict set used $key 1
    set change [expr {($figure - $model) * 1e3}]
    if {![dict exists $raised $kind] || $change > [lindex [dict get $raised $kind] 0]} {
      dict set raised $kind [list $change "$pin $transition"]
    }
  } elseif {[regexp {^\s*\}} $line]} {
    set group ""
  }
  lappend output $line
}
dict for {key figure} $flat {
  if {[lindex $key 1] ne "clock_to_output_early" && ![dict exists $used $key]} {
    fail "the model has no arc for $key"
  }
}

set channel [open $::env(VIEWS_MODEL) w]
puts -nonewline $channel [join $output \n]
close $channel
file delete $raw
foreach kind {clock_to_output setup hold} {
  if {![dict exists $raised $kind]} {
    fail "the model has no $kind arc"
  }
  lassign [dict get $raised $kind] change where
  puts [format "timing model   INFO  %s %s: flat timing over write_timing_model by up to %+.1f ps at %s" \
          $::env(VIEWS_LIBRARY) $kind $change $where]
}

# Metal1 to TopMetal1 are covered whole, so that no top-level wire runs over the block, whose parasitics were
# extracted without any. TopMetal2 stays free.
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
