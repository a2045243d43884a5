source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_START ECO_CONES ECO_CHAINS ECO_DONT_USE ECO_SDC RESULTS_DIR REPORTS_DIR} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 911 "$name is not set"
  }
}
foreach file [list $::env(ECO_START) $::env(ECO_CONES) $::env(ECO_CHAINS) $::env(ECO_DONT_USE) $::env(ECO_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 912 "cannot read $file"
  }
}
set_thread_count $::env(NUM_CORES)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(LAYER_PARASITICS_FILE)

set channel [open $::env(ECO_DONT_USE)]
set banned [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
set ::dont_use [concat $banned $::env(DONT_USE_CELLS)]
set_dont_use $::dont_use

# helpers
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_antenna {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# fanout as the kit counts it: every input pin and output port, antenna diodes aside
proc load_count {net} {
  set count [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_antenna [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc distance_to_net {net x y} {
  set best Inf
  foreach point [net_points $net] {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}

# nets that carry the same signal: the net and every net below it through buffers
proc signal_copies {net} {
  set copies {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend copies $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && [$output getSigType] ne "CLOCK"} {
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

# nearest net of a list with room for one more load
proc nearest_with_room {nets x y} {
  set best NULL
  set best_distance Inf
  foreach net $nets {
    if {[load_count $net] >= 8} continue
    set distance [distance_to_net $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc signal_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# instances by their names without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [plain [$inst getName]] $inst
}
proc instance {name} {
  if {![dict exists $::instances $name]} {
    utl::error FLW 913 "no instance $name in $::env(ECO_START)"
  }
  return [dict get $::instances $name]
}

# start state
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# cone list
set channel [open $::env(ECO_CONES)]
set changed {}
set new_registers {}
set cells [dict create]
set pins {}
set leaves [dict create]
foreach row [split [read $channel] "\n"] {
  if {$row eq "" || [string index $row 0] eq "#"} continue
  set fields [split $row "\t"]
  switch -- [lindex $fields 0] {
    register {
      if {[lindex $fields 1] eq "changed"} {
        lappend changed [lrange $fields 2 3]
      } else {
        lappend new_registers [lrange $fields 2 5]
      }
    }
    cell { dict set cells [lindex $fields 1] [lindex $fields 2] }
    pin { lappend pins [lrange $fields 1 3] }
    leaf { dict set leaves [lindex $fields 1] [lrange $fields 2 3] }
    default { utl::error FLW 914 "cannot read the line '$row' of $::env(ECO_CONES)" }
  }
}
close $channel
if {[llength $changed] + [llength $new_registers] == 0 || [dict size $cells] == 0} {
  utl::error FLW 915 "$::env(ECO_CONES) lists no register or no cell"
}

remove_fillers

# new cells and nets
# Copied cells and their nets take names of their own, because the synthesized netlist's numbered names can
# collide with those of the database. A net is never named like an instance.
proc new_name {kind name} {
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return "eco2_${kind}_$number"
  }
  return "eco2_${kind}_[regsub -all {[^A-Za-z0-9]+} $name _]"
}

set nets [dict create]
proc cone_net {id} {
  if {![dict exists $::nets $id]} {
    set net [odb::dbNet_create $::block [new_name net $id]]
    if {$net eq "NULL"} {
      utl::error FLW 916 "cannot create a net for $id"
    }
    dict set ::nets $id $net
  }
  return [dict get $::nets $id]
}

set created [dict create]
dict for {name master_name} $cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || $master_name in $::dont_use} {
    utl::error FLW 917 "$master_name of $name is missing or banned"
  }
  set inst [odb::dbInst_create $block $master [new_name cell $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 918 "cannot create the copy of $name"
  }
  dict set created $name $inst
}

set flops [dict create]
foreach register $new_registers {
  lassign $register name master_name d_id q_name
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 919 "cannot create $name"
  }
  if {[$block findInst [escaped $q_name]] ne "NULL"} {
    utl::error FLW 920 "an instance is named like the net $q_name"
  }
  set q_net [odb::dbNet_create $block [escaped $q_name]]
  [$inst findITerm Q] connect $q_net
  dict set nets $q_name $q_net
  dict set flops $name $inst
}

# leaves: the database's own nets, one source each
set sources [dict create]
dict for {id leaf} $leaves {
  lassign $leaf kind name
  switch -- $kind {
    register {
      set net [[[instance $name] findITerm Q] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 921 "register $name has no output net"
      }
      dict set sources $id [list [$net getName] [centre [instance $name]]]
    }
    port {
      set bterm [$block findBTerm [escaped $name]]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm $name]
      }
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 922 "no net on port $name"
      }
      set box [$bterm getBBox]
      dict set sources $id [list [[$bterm getNet] getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    new {
      if {![dict exists $flops $name]} {
        utl::error FLW 923 "cone input $id is the output of $name, which is not a new register"
      }
    }
    default { utl::error FLW 924 "cone input $id of kind $kind is not supported" }
  }
}

# placement targets
# Every new cell goes to the mean position of the pins on its nets, with the database's cells and the cone
# inputs fixed, repeated until the positions settle.
set net_members [dict create]
set anchors [dict create]
foreach pin $pins {
  lassign $pin cell pin_name id
  dict lappend net_members $id "cell $cell"
}
foreach register $changed {
  lassign $register name d_id
  dict lappend anchors $d_id [centre [instance $name]]
}
foreach register $new_registers {
  lassign $register name master_name d_id q_name
  dict lappend net_members $d_id "flop $name"
  dict lappend net_members $q_name "flop $name"
}
dict for {id source} $sources {
  dict lappend anchors $id [lindex $source 1]
}

set position [dict create]
set members [concat [lmap cell [dict keys $cells] {string cat "cell " $cell}] \
  [lmap register $new_registers {string cat "flop " [lindex $register 0]}]]
set neighbour_nets [dict create]
dict for {id list} $net_members {
  foreach member $list {
    dict lappend neighbour_nets $member $id
  }
}
foreach member $members {
  set points {}
  foreach id [dict get $neighbour_nets $member] {
    if {[dict exists $anchors $id]} {
      lappend points {*}[dict get $anchors $id]
    }
  }
  if {[llength $points] == 0} {
    set points [list [centre [instance u_readout.trig_out\$_DFF_PN0_]]]
  }
  dict set position $member [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
proc settle {rounds} {
  global members neighbour_nets net_members anchors position
  for {set round 0} {$round < $rounds} {incr round} {
    foreach member $members {
      set x 0.0
      set y 0.0
      set count 0
      foreach id [dict get $neighbour_nets $member] {
        foreach point [expr {[dict exists $anchors $id] ? [dict get $anchors $id] : {}}] {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr count
        }
        foreach other [dict get $net_members $id] {
          if {$other eq $member} continue
          lassign [dict get $position $other] ox oy
          set x [expr {$x + $ox}]
          set y [expr {$y + $oy}]
          incr count
        }
      }
      if {$count > 0} {
        dict set position $member [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
      }
    }
  }
}
settle 40

# clock leaves of the east register tree
# Only nets below the east register tap through buffers, with a rising-edge register on them, qualify. The tap,
# the trunk and every net with a non-default rule are left out, as are nets below inverters and gates.
set tap [$block findNet clk_smp_tap_east_registers_net]
if {$tap eq "NULL"} {
  utl::error FLW 925 "no net clk_smp_tap_east_registers_net"
}
set leaf_nets {}
set queue [list $tap]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq* $master]} {
      incr registers
    }
  }
  if {$registers > 0 && $net ne $tap && [$net getNonDefaultRule] eq "NULL"
      && ![string match clk_smp_t* [$net getName]]} {
    lappend leaf_nets $net
  }
}
puts "eco2 clock: [llength $leaf_nets] ungated leaf nets below [$tap getName]"

# insertion window of the existing sinks, on the placement estimate
# Falling-edge registers count from the falling edge. Late arrivals are the slow corner's, early ones the fast
# corner's.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc insertion {pin property} {
  set arrival [get_property $pin $property]
  return [expr {$arrival >= 8.333 / 2 ? $arrival - 8.333 / 2 : $arrival}]
}
proc clock_window {property} {
  set low Inf
  set high -Inf
  foreach pin [all_registers -clock clk_smp -clock_pins] {
    set arrival [insertion $pin $property]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}
set start_window [dict create]
foreach property {arrival_max_rise arrival_min_rise} {
  dict set start_window $property [clock_window $property]
}

set leaf_load [dict create]
foreach net $leaf_nets {
  dict set leaf_load [$net getName] [load_count $net]
}
set clock_of [dict create]
set clone_count 0
foreach register $new_registers {
  set name [lindex $register 0]
  lassign [dict get $position "flop $name"] x y
  set net [nearest_with_room $leaf_nets $x $y]
  if {$net eq "NULL" || [distance_to_net $net $x $y] > 150 * $dbu} {
    # a clone of the nearest leaf buffer on the same parent net
    set nearest NULL
    set nearest_distance Inf
    foreach leaf $leaf_nets {
      set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]
      if {[load_count $parent] >= 8} continue
      set distance [distance_to_net $leaf $x $y]
      if {$distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq "NULL"} {
      utl::error FLW 926 "no leaf net and no parent net with room for $name"
    }
    set buffer [[net_driver $nearest] getInst]
    set clone [odb::dbInst_create $block [$buffer getMaster] "eco2_clock_[incr clone_count]"]
    set net [odb::dbNet_create $block "eco2_clock_${clone_count}_net"]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$buffer findITerm A] getNet]
    [$clone findITerm X] connect $net
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend leaf_nets $net
    dict set leaf_load [$net getName] 0
    puts "eco2 clock: [$clone getName] copies [$buffer getName] on [[[$buffer findITerm A] getNet] getName]"
  }
  dict set clock_of $name $net
  [[dict get $flops $name] findITerm CLK] connect $net

  # the register stays within reach of its leaf
  set limit [expr {40 * $dbu}]
  set driver_at [centre [[net_driver $net] getInst]]
  lassign $driver_at dx dy
  set distance [expr {abs($dx - $x) + abs($dy - $y)}]
  if {$distance > $limit} {
    set share [expr {double($limit) / $distance}]
    dict set position "flop $name" [list [expr {round($dx + ($x - $dx) * $share)}] [expr {round($dy + ($y - $dy) * $share)}]]
  }
}
foreach register $new_registers {
  set name [lindex $register 0]
  dict lappend anchors "clock $name" [centre [[net_driver [dict get $clock_of $name]] getInst]]
  dict set net_members "clock $name" [list "flop $name"]
  dict lappend neighbour_nets "flop $name" "clock $name"
}
settle 20

# cone connections, cone inputs aside
foreach pin $pins {
  lassign $pin cell pin_name id
  set iterm [[dict get $created $cell] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 927 "no pin $pin_name on the copy of $cell"
  }
  if {![dict exists $sources $id]} {
    $iterm connect [cone_net $id]
  }
}
dict for {cell inst} $created {
  lassign [dict get $position "cell $cell"] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# changed registers keep their instance and take the copied cone on D
set old_nets {}
foreach register $changed {
  lassign $register name d_id
  set iterm [[instance $name] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  if {[dict exists $sources $d_id]} {
    utl::error FLW 929 "the next state of $name is a bare cone input"
  }
  $iterm connect [cone_net $d_id]
}
puts "eco2 registers changed: [llength $changed] ([join [lmap register $changed {lindex $register 0}] {, }])"

# new registers: data, reset and scan enable from the nets of their neighbours
set trig_out [instance u_readout.trig_out\$_DFF_PN0_]
set reset_root [signal_root [[$trig_out findITerm RESET_B] getNet]]
set reset_nets [dict create]
set enable_nets [dict create]
set enable_root [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  if {[string match u_readout.* [$inst getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL" && [signal_root $net] eq $reset_root} {
      dict set reset_nets [$net getName] $net
    }
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    dict set enable_nets [$net getName] $net
  }
}
set enable_nets [lmap net [dict values $enable_nets] {
  if {[signal_root $net] ne $enable_root} continue
  set net
}]
set reset_used [dict create]
set enable_used [dict create]
foreach register $new_registers {
  lassign $register name master_name d_id q_name
  set inst [dict get $flops $name]
  lassign [dict get $position "flop $name"] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[dict exists $sources $d_id]} {
    utl::error FLW 929 "the next state of $name is a bare cone input"
  }
  [$inst findITerm D] connect [cone_net $d_id]
  set reset [nearest_with_room [dict values $reset_nets] $x $y]
  set enable [nearest_with_room $enable_nets $x $y]
  if {$reset eq "NULL" || $enable eq "NULL"} {
    utl::error FLW 930 "no reset or scan enable net with room for $name"
  }
  [$inst findITerm RESET_B] connect $reset
  [$inst findITerm SCE] connect $enable
  dict lappend reset_used [$reset getName] $name
  dict lappend enable_used [$enable getName] $name
}
dict for {net_name names} $reset_used {
  puts "eco2 reset net: $net_name fanout [load_count [$block findNet $net_name]] with [llength $names] new registers"
}
dict for {net_name names} $enable_used {
  puts "eco2 scan enable net: $net_name fanout [load_count [$block findNet $net_name]] with [llength $names] new registers"
}

# every copied net has one driver and a load
dict for {id net} $nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
  }
  if {$drivers != 1 || [load_count $net] == 0} {
    utl::error FLW 931 "net [$net getName] of the copied cone has $drivers drivers and [load_count $net] loads"
  }
}

# gates that drive nothing any more, removed until none is left
set removed {}
set lost_loads [dict create]
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  dict set lost_loads $name 1
  if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || ![string match CORE* [$master getType]]} continue

  # A port's input buffer stays even when the old cone was its only load, so that the copied cone is joined
  # behind it and the port keeps a buffer as its load.
  set port_buffer 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set port_buffer 1
    }
  }
  if {$port_buffer} continue
  set dead 1
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} continue
    if {[$iterm isOutputSignal] && [load_count $pin_net] > 0} {
      set dead 0
    }
    if {[$iterm isInputSignal] && [$pin_net getSigType] eq "SIGNAL"} {
      lappend inputs [$pin_net getName]
    }
  }
  if {!$dead} continue
  lappend removed "[$inst getName] ([$master getName])"
  odb::dbInst_destroy $inst
  foreach iterm [$net getITerms] {
    lappend removed "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    odb::dbInst_destroy [$iterm getInst]
  }
  dict unset lost_loads $name
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}

# cone inputs, after the sweep has freed the loads of the old cones
# Each input pin takes the nearest net of its signal with room for one more load. The port keeps its own
# buffer as its only load. Where every net of the signal is full, a buffer takes over the load nearest to
# the new pin, and the new pin joins it there.
set room_buffers 0
foreach pin $pins {
  lassign $pin cell pin_name id
  if {![dict exists $sources $id]} continue
  set iterm [[dict get $created $cell] findITerm $pin_name]
  lassign [dict get $sources $id] root_name -
  set root [$block findNet $root_name]
  set copies [signal_copies $root]
  if {[llength [$root getBTerms]] > 0 && [llength $copies] > 1} {
    set copies [lrange $copies 1 end]
  }
  lassign [dict get $position "cell $cell"] x y
  set net [nearest_with_room $copies $x $y]
  if {$net eq "NULL"} {
    set net [lindex $copies 0]
    set nearest NULL
    set nearest_distance Inf
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [is_antenna [$load getInst]]} continue
      lassign [centre [$load getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $load
        set nearest_distance $distance
      }
    }
    set name "eco2_room_[incr room_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $nearest disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $nearest connect $branch
    lassign [centre [$nearest getInst]] lx ly
    $buffer setLocation [expr {($lx + $x) / 2}] [expr {($ly + $y) / 2}]
    $buffer setPlacementStatus PLACED
    set net $branch
    puts "eco2 cone input: $name takes [[$nearest getInst] getName] off [[lindex $copies 0] getName]"
  }
  $iterm connect $net
}

puts "eco2 cells copied: [dict size $created] cells, [dict size $nets] nets"
puts "eco2 cells removed: [llength $removed]"
set channel [open $::env(REPORTS_DIR)/eco2_removed.txt w]
puts $channel [join $removed "\n"]
close $channel

# scan: the new registers go into the nearest chain of the other clk_smp registers
set channel [open $::env(ECO_CHAINS)]
set header [gets $channel]
set chain_rows [dict create]
while {[gets $channel row] >= 0} {
  lassign [split $row "\t"] chain index clock edge name
  dict lappend chain_rows $chain [list $index $clock $edge $name]
}
close $channel
if {$header ne "chain\tposition\tclock\tedge\tinstance"} {
  utl::error FLW 932 "unexpected header in $::env(ECO_CHAINS)"
}

# insertion point: the link of a chain that a walk through the new registers lengthens least
set points {}
foreach register $new_registers {
  set name [lindex $register 0]
  lappend points [list $name {*}[dict get $position "flop $name"]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set best_cost Inf
dict for {chain rows} $chain_rows {
  if {$chain < 2} continue
  for {set index 0} {$index < [llength $rows] - 1} {incr index} {
    lassign [lindex $rows $index] - clock edge before
    lassign [lindex $rows [expr {$index + 1}]] - - - after
    if {$clock ne "clk_smp" || $edge ne "rise"} break
    set a [centre [instance $before]]
    set b [centre [instance $after]]
    set walk {}
    set remaining $points
    set at $a
    set length 0
    while {[llength $remaining] > 0} {
      set nearest 0
      set nearest_distance Inf
      set i 0
      foreach point $remaining {
        set distance [manhattan $at [lrange $point 1 2]]
        if {$distance < $nearest_distance} {
          set nearest $i
          set nearest_distance $distance
        }
        incr i
      }
      set point [lindex $remaining $nearest]
      set remaining [lreplace $remaining $nearest $nearest]
      lappend walk [lindex $point 0]
      set length [expr {$length + $nearest_distance}]
      set at [lrange $point 1 2]
    }
    set cost [expr {$length + [manhattan $at $b] - [manhattan $a $b]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $chain $index $walk]
    }
  }
}
lassign $best chain index walk
set rows [dict get $chain_rows $chain]
set after [instance [lindex [lindex $rows [expr {$index + 1}]] 3]]
set scan_net [[$after findITerm SCD] getNet]
foreach name $walk {
  set inst [dict get $flops $name]
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $scan_net
set inserted [lmap name $walk {list - clk_smp rise $name}]
set rows [concat [lrange $rows 0 $index] $inserted [lrange $rows [expr {$index + 1}] end]]
dict set chain_rows $chain $rows
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel $header
foreach chain_index [lsort -integer [dict keys $chain_rows]] {
  set position 0
  foreach row [dict get $chain_rows $chain_index] {
    lassign $row - clock edge name
    puts $channel "$chain_index\t$position\t$clock\t$edge\t$name"
    incr position
  }
}
close $channel
puts "eco2 flops stitched: [llength $walk] into chain $chain at positions [expr {$index + 1}] to\
  [expr {$index + [llength $walk]}], after [lindex [lindex $rows $index] 3], [format %.0f [expr {$best_cost / $dbu}]] um added"

# electrical limits on the new and touched nets, on the placement estimate
estimate_parasitics -placement
set touched [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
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
proc net_misses {net} {
  set sta_net [get_nets [$net getName]]
  sta::redirect_string_begin
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -max_fanout -corner $corner -violators -net $sta_net
  }
  return [regexp {VIOLATED} [sta::redirect_string_end]]
}
set resized {}
dict for {name net} $touched {
  if {![net_misses $net]} continue
  set driver [[net_driver $net] getInst]
  set original [[$driver getMaster] getName]
  set done 0
  foreach size [larger_sizes $original] {
    replace_cell [get_cells [$driver getName]] $size
    if {![net_misses $net]} {
      set done 1
      lappend resized "[$driver getName] $original -> $size"
      break
    }
  }
  if {!$done} {
    replace_cell [get_cells [$driver getName]] $original
    utl::warn FLW 933 "net $name misses a slew, capacitance or fanout limit that no size of its driver clears"
  }
}
puts "eco2 cells resized: [llength $resized] [join $resized {, }]"

# legalization
# Every cell of the start database is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# clock sinks
set clock_lines {}
dict for {net_name load} $leaf_load {
  set net [$block findNet $net_name]
  set added [lmap register $new_registers {expr {[dict get $clock_of [lindex $register 0]] eq $net ? [lindex $register 0] : ""}}]
  set added [lsearch -all -inline -not -exact $added {}]
  if {[llength $added] > 0} {
    lappend clock_lines "$net_name fanout $load -> [load_count $net] ([join $added {, }])"
  }
}
foreach line $clock_lines {
  puts "eco2 clock net: $line"
}

# wires of every touched net are removed, so that the route stage routes them again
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
foreach name [dict keys $lost_loads] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set reroute $name $net
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco2 nets to route: [dict size $reroute]"

# timing estimate at placement
set new_pins {}
foreach register $changed {
  lappend new_pins [get_pins [escaped [lindex $register 0]]/D]
}
foreach register $new_registers {
  lappend new_pins [get_pins [escaped [lindex $register 0]]/D]
}
foreach corner {slow fast} {
  foreach {kind min_max} {setup max hold min} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner -to $new_pins -group_path_count 1 -sort_by_slack]
    set path [lindex $paths 0]
    puts [format "eco2 estimate: %s %s %+.3f ns to %s" $kind $corner [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
foreach {property corner} {arrival_max_rise slow arrival_min_rise fast} {
  lassign [dict get $start_window $property] low high
  foreach register $new_registers {
    set name [lindex $register 0]
    set arrival [insertion [get_pins [escaped $name]/CLK] $property]
    set verdict [expr {$arrival >= $low && $arrival <= $high ? "inside" : "OUTSIDE"}]
    puts [format "eco2 estimate: %s clock %.3f ns at %s on %s, %s the window %.3f to %.3f ns" $corner $arrival \
      $name [[dict get $clock_of $name] getName] $verdict $low $high]
  }
}

write_db $::env(RESULTS_DIR)/5_eco2_patch.odb
