proc fail {message} {
  puts "timing model   FAIL  $message"
  exit 1
}

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_SLEWS VIEWS_LIBRARY VIEWS_MODEL VIEWS_EARLY_LIBRARY
              VIEWS_EARLY_MODEL} {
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

# The late view takes the late flat figures and the early view the early ones, for a top that reads them as the
# maximum and the minimum library of one corner. A clock-to-output table is moved to flat timing at the pin
# capacitance plus the SDC's output load, and its slope over the load is scaled by the SDC's cell derate of the
# same side.
foreach side {late early} {
  if {![regexp -line "^\\s*set_timing_derate -$side -cell_delay (\[0-9.\]+)\\s*$" $sdc -> derate($side)]} {
    fail "$::env(VIEWS_SDC) sets no $side cell derate"
  }
}

proc values_line {indent values} {
  return "${indent}values(\"[join [lmap value $values { format %.5f $value }] ,]\");"
}

proc note_change {kind change where} {
  if {![dict exists $::changes $kind] || $change > [lindex [dict get $::changes $kind] 0]} {
    dict set ::changes $kind [list $change $where]
  }
}

set channel [open $raw]
set lines [split [read $channel] \n]
close $channel
set pin ""
set group ""
set used {}
set changes {}
set late {}
set early {}
set renamed 0
foreach line $lines {
  set early_line $line
  if {[regexp {^library\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> library]} {
    if {$library ne $::env(VIEWS_LIBRARY)} {
      fail "write_timing_model named the library $library"
    }
    set early_line "library ($::env(VIEWS_EARLY_LIBRARY)) \{"
    incr renamed
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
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
    set early_key [expr {$kind eq "clock_to_output" ? [lreplace $key 1 1 clock_to_output_early] : $key}]
    foreach flat_key [list $key $early_key] {
      if {![dict exists $flat $flat_key]} {
        fail "no flat path for the view's $pin $type $transition against $related ([lindex $flat_key 1])"
      }
      dict set used $flat_key 1
    }
    set figure [dict get $flat $key]
    if {$kind eq "clock_to_output"} {
      set load [expr {$capacitance + [dict get $loads $pin]}]
      set model [interpolate $index $values $load]
      set early_figure [dict get $flat $early_key]
      set late_values [lmap value $values { expr {$figure + $derate(late) * ($value - $model)} }]
      set early_values [lmap value $values { expr {$early_figure + $derate(early) * ($value - $model)} }]
      note_change clock_to_output_early [expr {($model - $early_figure) * 1e3}] "$pin $transition"
    } else {
      # Setup keeps its late figure in the early view. A top reads that view with read_liberty -min, which times
      # no setup, and OpenSTA pairs the arc sets of the two views and warns for every one that is missing.
      set model [lindex $values 0]
      set late_values [list $figure]
      set early_values $late_values
    }
    set line [values_line $indent $late_values]
    set early_line [values_line $indent $early_values]
    note_change $kind [expr {($figure - $model) * 1e3}] "$pin $transition"
  } elseif {[regexp {^\s*\}} $line]} {
    set group ""
  }
  lappend late $line
  lappend early $early_line
}
if {$renamed != 1} {
  fail "the model holds $renamed library groups"
}
dict for {key figure} $flat {
  if {![dict exists $used $key]} {
    fail "the model has no arc for $key"
  }
}

foreach {file text} [list $::env(VIEWS_MODEL) $late $::env(VIEWS_EARLY_MODEL) $early] {
  set channel [open $file w]
  puts -nonewline $channel [join $text \n]
  close $channel
}
file delete $raw
foreach {kind label library direction} [list clock_to_output clock_to_output $::env(VIEWS_LIBRARY) over \
                                             setup setup $::env(VIEWS_LIBRARY) over hold hold $::env(VIEWS_LIBRARY) over \
                                             clock_to_output_early clock_to_output $::env(VIEWS_EARLY_LIBRARY) under] {
  if {![dict exists $changes $kind]} {
    fail "the model has no $kind arc"
  }
  lassign [dict get $changes $kind] change where
  puts [format "timing model   INFO  %s %s: flat timing %s write_timing_model by up to %+.1f ps at %s" \
          $library $label $direction $change $where]
}

# Metal1 to TopMetal1 are covered whole, so that no top-level wire runs over the block, whose parasitics were
# extracted without any. TopMetal2 stays free.
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
