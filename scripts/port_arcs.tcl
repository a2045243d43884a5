# Port drivers of the SDC as the slews that they give at the pins. A driving cell's own delay into the pin's net
# belongs to the top, which sees the view's pin capacitance, so the session that times the views drops
# set_driving_cell and sets these slews instead.
proc write_port_slews {file} {
  set channel [open $file w]
  foreach port [all_inputs] {
    set pin [sta::get_port_pin_error port $port]
    puts $channel [list [get_full_name $port] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
                     [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
  }
  close $channel
}

proc set_port_slews {file} {
  set ports {}
  foreach port [all_inputs] {
    dict set ports [get_full_name $port] $port
  }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  foreach line $lines {
    lassign $line name max_rise max_fall min_rise min_fall
    if {![dict exists $ports $name]} {
      error "$file names $name, which is no input"
    }
    set port [dict get $ports $name]
    set_input_transition -max -rise $max_rise $port
    set_input_transition -max -fall $max_fall $port
    set_input_transition -min -rise $min_rise $port
    set_input_transition -min -fall $min_fall $port
    dict unset ports $name
  }
  if {[dict size $ports]} {
    error "$file has no slew for [lsort [dict keys $ports]]"
  }
}

proc clock_source_latency {clock edge side} {
  set vertex [lindex [[lindex [$clock sources] 0] vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] eq [get_name $clock] && [string match "*(clock prop)*" [$path tag]]} {
      lappend found [expr {[$path arrival] - [$clock time $edge]}]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "no $side $edge arrival of [get_name $clock] at its source"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc keep_worst {name key value side} {
  upvar 1 $name arcs
  if {![dict exists $arcs $key] || [tcl::mathfunc::$side [dict get $arcs $key] $value] == $value} {
    dict set arcs $key $value
  }
}

# Flat timing of each port arc that a Liberty view states, in ns from the port pins, keyed {port kind clock edge
# transition} with kind clock_to_output, clock_to_output_early, setup or hold. Paths that no view can state, an input
# straight to an output, go to ::port_arcs_unmatched, and set_max_delay paths that end on no register to
# ::port_arcs_unclocked.
proc flat_port_arcs {} {
  set ::port_arcs_unmatched {}
  set ::port_arcs_unclocked {}
  set arcs {}
  set mark {^ rise v fall}
  set many 10000000

  # clock-to-output, launched by a register
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side kind} {max clock_to_output min clock_to_output_early} {
        foreach end [sta::find_timing_paths -${transition}_to $port -path_delay $side \
                       -group_path_count $many -endpoint_path_count 20] {
          set start [[$end path] start_path]
          if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [[$end path] tag] -> clock_name launch]} {
            error "cannot read the launch clock of a path to $name"
          }
          if {[[$start pin] is_top_level_port]} {
            lappend ::port_arcs_unmatched "[get_full_name [$start pin]] to $name"
            continue
          }
          set clock [sta::find_clock $clock_name]
          set edge [dict get $mark $launch]
          set delay [expr {([$end data_arrival_time] - [$clock time $edge]
                            - [clock_source_latency $clock $edge $side]) * 1e9}]
          keep_worst arcs [list $name $kind $clock_name $edge $transition] $delay $side
        }
      }
    }
  }

  # setup and hold against the capturing clock pin
  set sources {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] { lappend sources $pin }
  }
  foreach port [all_inputs] {
    if {$port in $sources} continue
    set name [get_full_name $port]
    foreach transition {rise fall} {
      foreach {side kind clock_side} {max setup min min hold max} {
        foreach end [sta::find_timing_paths -${transition}_from $port -path_delay $side \
                       -group_path_count $many -endpoint_path_count 1] {
          if {[$end is_output_delay]} {
            lappend ::port_arcs_unmatched "$name to [get_full_name [$end pin]]"
            continue
          }
          set target [$end target_clk_edge]
          set capture [$end target_clk_path]
          if {[$end is_path_delay] && ($target eq "NULL" || $capture eq "NULL")} {
            lappend ::port_arcs_unclocked "$name to [get_full_name [$end pin]]"
            continue
          }
          if {$target eq "NULL" || $capture eq "NULL"} {
            error "no capturing clock on a path from $name to [get_full_name [$end pin]]"
          }
          set clock [$target clock]
          set edge [dict get $mark [$target transition]]
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set latency [expr {[$capture arrival] - [$target time] - [clock_source_latency $clock $edge $clock_side]}]
          if {$kind eq "setup"} {
            set figure [expr {($data - $latency + [$end margin]) * 1e9}]
          } else {
            set figure [expr {($latency - $data + [$end margin]) * 1e9}]
          }
          keep_worst arcs [list $name $kind [get_name $clock] $edge $transition] $figure max
        }
      }
    }
  }
  return $arcs
}
