source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_START ECO_DONT_USE ECO_SDC ECO_PARASITICS RESULTS_DIR REPORTS_DIR} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 901 "$name is not set"
  }
}
foreach file [list $::env(ECO_START) $::env(ECO_DONT_USE) $::env(ECO_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 902 "cannot read $file"
  }
}
set_thread_count $::env(NUM_CORES)

# signed-off base
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# updated kit: banned cells
set channel [open $::env(ECO_DONT_USE)]
set banned [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {[llength $banned] == 0} {
  utl::error FLW 903 "$::env(ECO_DONT_USE) names no cell"
}
set ::dont_use [concat $banned $::env(DONT_USE_CELLS)]
set_dont_use $::dont_use

# Each banned instance takes the weakest allowed buffer in its place. Hold repair below then answers any path
# that loses delay by it.
set replaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    replace_cell [get_cells [$inst getName]] sg13g2_buf_2
    incr replaced
  }
}
puts "eco banned instances: $replaced replaced ([join $banned {, }] banned)"

# updated kit: extraction
# scripts/extract.tcl has extracted the base with the scaled rules and given each corner sign-off's spread.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

proc worst_slack {min_max corner} {
  set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

# start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
global_route -start_incremental

# slew and capacitance
# Each miss is answered at its net alone. The driver is resized first, to the next drive of its own kind that
# clears the limit, and only if none does is a buffer put in. repair_design is not used, because it ignores the
# extracted parasitics here (EST-0027) and counts antenna diodes as fanout.
proc electrical_misses {corner args} {
  set listing $::env(REPORTS_DIR)/eco_electrical_$corner.rpt
  report_check_types -max_slew -max_capacitance -corner $corner -violators -digits 4 {*}$args > $listing
  set misses {}
  set channel [open $listing]
  foreach row [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $row -> pin limit value slack]} {
      lappend misses [list $pin $limit $value $corner]
    }
  }
  close $channel
  return $misses
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc larger_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\\d+)\$" $name -> size] && $size > $drive && $name ni $::dont_use} {
      dict set sizes $size $name
    }
  }
  return [lmap size [lsort -integer [dict keys $sizes]] {dict get $sizes $size}]
}

proc net_clear {sta_net} {
  foreach corner {slow fast} {
    if {[llength [electrical_misses $corner -net $sta_net]] > 0} {
      return 0
    }
  }
  return 1
}

set fixed [dict create]
foreach corner {slow fast} {
  foreach miss [electrical_misses $corner] {
    lassign $miss pin limit value
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set sta_net [get_nets -of_objects [get_pins $pin]]
    if {[dict exists $fixed [$net getName]]} continue
    puts "eco electrical miss: $pin $value against $limit at $corner, net [$net getName]"
    set driver [net_driver $net]
    set original [[$driver getMaster] getName]
    set action {}
    foreach size [larger_sizes $original] {
      replace_cell [get_cells [$driver getName]] $size
      if {[net_clear $sta_net]} {
        set action "[$driver getName] resized from $original to $size"
        break
      }
    }
    if {$action eq ""} {
      replace_cell [get_cells [$driver getName]] $original
      # a buffer at the driver takes every load of the net onto a net of its own
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_buffer_[dict size $fixed]]
      set branch [odb::dbNet_create $block eco_buffer_[dict size $fixed]_net]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $branch
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation {*}[$driver getLocation]
      $buffer setPlacementStatus PLACED
      set action "[$buffer getName] (sg13g2_buf_4) put in after [$driver getName]"
    }
    puts "eco electrical fix: $action"
    dict set fixed [$net getName] $action
  }
}

# setup and hold, only where they miss
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min fast], [worst_slack min slow])}]
puts [format "eco slack before repair: setup %+.4f ns (slow), hold %+.4f ns (slow and fast)" $setup $hold]
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
if {$hold < 0} {
  repair_timing -hold -hold_margin 0 -allow_setup_violations
}
puts [format "eco slack after repair: setup %+.4f ns (slow), hold %+.4f ns (fast)" \
  [worst_slack max slow] [worst_slack min fast]]

# legalization
# Every cell that the ECO left as it was is locked, so that only new and resized cells move.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to reroute: every net on a new, resized or moved cell
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $start $name] 1] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco changes: [llength $changed] new or resized cells, [dict size $reroute] nets to reroute"
global_route -end_incremental

# routing, with the base flow's arguments
# A router started on the routed base reads the clock trunk's wide, widely spaced wires as breaking their own
# non-default spacing, rips them up and can leave the trunk open. The trunk nets lose their rule while the
# router runs, so that they are held to the LEF's spacing, as sign-off holds them, and keep their wires.
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend rule_nets [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "eco rule nets held: [lmap entry $rule_nets {[lindex $entry 0] getName}]"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
foreach entry $rule_nets {
  [lindex $entry 0] setNonDefaultRule [lindex $entry 1]
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_route.odb
