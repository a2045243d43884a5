proc fail {message} {
  puts [format "%-34s FAIL  %s" "views $::corner" $message]
  exit 1
}

set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "?"}]
foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_SLEWS CHECK_LIBERTY CHECK_EARLY_LIBERTY CHECK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SPEF) $::env(VIEWS_SDC) $::env(VIEWS_SLEWS) \
                $::env(CHECK_LIBERTY) $::env(CHECK_EARLY_LIBERTY)] {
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

# A view may be optimistic against flat timing by this much. The views are written with 10 fs steps and their arcs are
# set to flat timing in a session like this one, so anything above rounding is a real difference.
set tolerance_ps 1.0

# liberty view, one statement per line as write_timing_model writes it
proc parse_liberty {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set stack {}
  set pins {}
  set library {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line]} continue
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group argument]} {
      lappend stack [list $group $argument]
      if {$group eq "pin"} {
        set pin $argument
        dict set pins $pin {direction {} capacitance {} timing {}}
      } elseif {$group eq "timing"} {
        set timing {related_pin {} timing_type {} tables {}}
      } elseif {$group in {cell_rise cell_fall rise_constraint fall_constraint}} {
        set table {index {} values {}}
      }
    } elseif {$line eq "\}"} {
      if {![llength $stack]} {
        error "line $number: unbalanced brace"
      }
      lassign [lindex $stack end] group argument
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        dict set pins $pin timing [concat [dict get $pins $pin timing] [list $timing]]
      } elseif {$group in {cell_rise cell_fall rise_constraint fall_constraint}} {
        if {![llength [dict get $table values]]} {
          error "line $number: $group of $pin has no values"
        }
        dict set timing tables $group $table
      }
    } elseif {[regexp {^(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> name text]} {
      set numbers {}
      foreach word [split $text ,] {
        if {![string is double -strict [string trim $word]]} {
          error "line $number: $name holds '$word'"
        }
        lappend numbers [expr {double([string trim $word])}]
      }
      if {[lindex $stack end 0] in {cell_rise cell_fall rise_constraint fall_constraint}} {
        dict set table [expr {$name eq "values" ? "values" : "index"}] $numbers
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name text]} {
      if {$name eq "capacitive_load_unit"} {
        dict set library load_unit [string map {" " ""} $text]
      }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
      set scope [lindex $stack end 0]
      if {$scope eq "library"} {
        dict set library $name $value
      } elseif {$scope eq "cell" && $name eq "area"} {
        dict set library cell_area $value
      } elseif {$scope eq "pin" && $name in {direction capacitance}} {
        dict set pins $pin $name $value
      } elseif {$scope eq "timing" && $name in {related_pin timing_type}} {
        dict set timing $name $value
      }
    } else {
      error "line $number: cannot read '$line'"
    }
    if {[lindex $stack 0 0] ni {library {}}} {
      error "line $number: outside the library group"
    }
  }
  if {[llength $stack]} {
    error "the file ends inside [lindex $stack end 0]"
  }
  return [list $library $pins]
}

proc interpolate {table load} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values]} {
    error "a table has [llength $index] loads and [llength $values] values"
  }
  set at 0
  while {$at < [llength $index] - 2 && $load > [lindex $index $at+1]} {
    incr at
  }
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc nominal {file name} {
  set channel [open $file]
  set text [read $channel 100000]
  close $channel
  if {![regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    return {}
  }
  return $value
}

# both views of the corner
set kit_library [lindex $::env(VIEWS_LIBS) 0]
set views {}
foreach {side file} [list late $::env(CHECK_LIBERTY) early $::env(CHECK_EARLY_LIBERTY)] {
  if {[catch {parse_liberty $file} parsed]} {
    fail "cannot parse $file: $parsed"
  }
  lassign $parsed library pins
  if {![dict size $pins]} {
    fail "$file holds no pins"
  }
  foreach {name expected} {time_unit 1ns load_unit 1,pF} {
    if {![dict exists $library $name] || [dict get $library $name] ne $expected} {
      fail "$file has $name '[expr {[dict exists $library $name] ? [dict get $library $name] : {}}]', not $expected"
    }
  }
  foreach name {nom_voltage nom_temperature} {
    set kit [nominal $kit_library $name]
    if {$kit eq "" || ![dict exists $library $name] || abs([dict get $library $name] - $kit) > 1e-6} {
      fail "$name of [file tail $file] is not that of [file tail $kit_library] ($kit)"
    }
  }
  dict set views $side $pins
}

# flat timing on the level's database, as sign-off reads the functional mode, with the port drivers as slews
unset -nocomplain ::env(TRG_SCAN_FREE)
source [file join [file dirname [info script]] port_arcs.tcl]
foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {[catch {set_port_slews $::env(VIEWS_SLEWS)} message]} {
  fail $message
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(VIEWS_SPEF)
if {[catch {flat_port_arcs} flat]} {
  fail "flat timing: $flat"
}
if {![dict size $flat]} {
  fail "flat timing found no port arc"
}

# The late view is optimistic where an arc is faster than flat late timing. The early view is read as the minimum
# library, so its clock-to-output is optimistic where it is slower than flat early timing. A setup or hold constraint
# of either view is optimistic where it is smaller than flat.
proc compare_view {side pins flat outputs} {
  set checked 0
  set unmatched {}
  set used {}
  set worst {}
  foreach kind {clock_to_output setup hold} {
    dict set worst $kind {-1e9 {}}
  }
  dict for {pin data} $pins {
    set load 0.0
    if {[dict get $data direction] eq "output"} {
      if {![dict exists $outputs $pin]} {
        lappend unmatched "$pin is no output of the database"
        continue
      }
      set load [expr {[dict get $data capacitance] + [sta::port_ext_pin_cap [dict get $outputs $pin] max] * 1e12}]
    }
    foreach timing [dict get $data timing] {
      set type [dict get $timing timing_type]
      set clock [dict get $timing related_pin]
      switch -glob $type {
        rising_edge - falling_edge {
          set kind clock_to_output
          set tables {cell_rise rise cell_fall fall}
        }
        setup_* - hold_* {
          set kind [lindex [split $type _] 0]
          set tables {rise_constraint rise fall_constraint fall}
        }
        *_clock_tree_path {
          continue
        }
        default {
          lappend unmatched "$pin $type"
          continue
        }
      }
      set flat_kind [expr {$kind eq "clock_to_output" && $side eq "early" ? "clock_to_output_early" : $kind}]
      set edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
      foreach {group transition} $tables {
        if {![dict exists $timing tables $group]} continue
        set key [list $pin $flat_kind $clock $edge $transition]
        set label "$pin $kind $transition"
        if {![dict exists $flat $key]} {
          lappend unmatched "$label against $clock $edge, no flat path"
          continue
        }
        if {[catch {interpolate [dict get $timing tables $group] $load} view]} {
          error "$label: $view"
        }
        set view [expr {$view * 1e3}]
        set figure [expr {[dict get $flat $key] * 1e3}]
        set optimism [expr {$flat_kind eq "clock_to_output_early" ? $view - $figure : $figure - $view}]
        dict set used $key 1
        incr checked
        if {$optimism > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $optimism $label $view $figure]
        }
      }
    }
  }
  set other [expr {$side eq "early" ? "clock_to_output" : "clock_to_output_early"}]
  dict for {key figure} $flat {
    if {[lindex $key 1] ne $other && ![dict exists $used $key]} {
      lappend unmatched "[lindex $key 0] [lindex $key 1] [lindex $key 4] against [lindex $key 2] [lindex $key 3], not in the view"
    }
  }
  return [list $checked $worst $unmatched]
}

set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] $port
}

# worst difference per view and kind, positive where the view is optimistic
set status 0
set counts {}
foreach {side file} [list late $::env(CHECK_LIBERTY) early $::env(CHECK_EARLY_LIBERTY)] {
  if {[catch {compare_view $side [dict get $views $side] $flat $outputs} result]} {
    fail "[file tail $file]: $result"
  }
  lassign $result checked worst unmatched
  dict for {kind entry} $worst {
    lassign $entry optimism label view figure
    if {$label eq ""} {
      puts [format "%-34s FAIL  no %s arc" "views $corner $side $kind" $kind]
      set status 1
      continue
    }
    set verdict [expr {$optimism > $tolerance_ps ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    set reference [expr {$kind eq "clock_to_output" ? "flat $side" : "flat"}]
    puts [format "%-34s %s  worst %+.1f ps at %s (view %.4f, %s %.4f ns)" "views $corner $side $kind" \
            $verdict $optimism $label [expr {$view / 1e3}] $reference [expr {$figure / 1e3}]]
  }
  foreach item $unmatched {
    puts [format "%-34s FAIL  %s" "views $corner $side match" $item]
    set status 1
  }
  lappend counts "$checked arcs of [file tail $file]"
}
foreach path $::port_arcs_unmatched {
  puts [format "%-34s FAIL  %s, a path that no view can state" "views $corner match" $path]
  set status 1
}
if {[llength $::port_arcs_unclocked]} {
  puts [format "%-34s INFO  %d set_max_delay paths from %s end on no register, so no view states them" \
          "views $corner" [llength $::port_arcs_unclocked] [lsort -unique [lmap path $::port_arcs_unclocked { lindex $path 0 }]]]
}
puts [format "%-34s %s  %s against flat timing, tolerance %.1f ps" "views $corner" \
        [expr {$status ? "FAIL" : "PASS"}] [join $counts " and "] $tolerance_ps]
exit $status
