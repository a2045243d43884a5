source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_IN_ODB ECO_START RESULTS_DIR REPORTS_DIR} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 941 "$name is not set"
  }
}
foreach file [list $::env(ECO_IN_ODB) $::env(ECO_START)] {
  if {![file readable $file]} {
    utl::error FLW 942 "cannot read $file"
  }
}
set_thread_count $::env(NUM_CORES)

# start database: the pins of every net and the master and place of every cell
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_nets [dict create]
set start_cells [dict create]
foreach net [[[$start_db getChip] getBlock] getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_cells [$inst getName] [cell_state $inst]
}
odb::dbDatabase_destroy $start_db

# edited database
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
check_placement -verbose
remove_fillers
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

# nets to route: every net whose pins differ from the start, and every net on a new, resized or moved cell
# The comparison with the start covers every stage before this one.
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
dict for {name net} $reroute {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict unset reroute $name
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    utl::error FLW 943 "$name carries a non-default rule and was changed"
  }
}
# ECO_REROUTE_FILE (the derivative) names nets to route again although they did not change: nets whose
# extraction leaves a load pin out. A rule net may be among them only while the route keeps the rules.
if {[info exists ::env(ECO_REROUTE_FILE)] && $::env(ECO_REROUTE_FILE) ne ""} {
  set channel [open $::env(ECO_REROUTE_FILE)]
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 945 "$name, named in $::env(ECO_REROUTE_FILE), is no net"
    } elseif {[$net getNonDefaultRule] ne "NULL" && ![env_var_equals ECO_KEEP_RULES 1]} {
      utl::error FLW 946 "$name carries a non-default rule and cannot be routed again"
    }
    dict set reroute $name $net
  }
  close $channel
}
if {[dict size $reroute] == 0 && ![env_var_equals ECO_ALLOW_UNCHANGED 1]} {
  utl::error FLW 944 "no net differs from $::env(ECO_START)"
}
set channel [open $::env(REPORTS_DIR)/eco2_rerouted.txt w]
puts $channel [join [lsort [dict keys $reroute]] "\n"]
close $channel

# A caller whose edits may be empty lets the database pass through as it is.
if {[dict size $reroute] == 0} {
  puts "eco2 route: no net differs from $::env(ECO_START), nothing rerouted"
  write_db $::env(RESULTS_DIR)/5_eco_route.odb
  exit
}

# The router's incremental mode needs a global route of its own first. Without it, a net made in an earlier
# session gets no guide, and the detailed router leaves it open. The router then reroutes only the nets that
# change while its incremental session is open, so each net to route loses its wires and has one pin connected
# again.
global_route
global_route -start_incremental
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # A spare cell carries dont_touch, which refuses the reconnection, so it is lifted for that moment.
  set iterm [lindex [$net getITerms] 0]
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  [$iterm getInst] setDoNotTouch $held
}
puts "eco2 route: [dict size $reroute] nets to route, listed in $::env(REPORTS_DIR)/eco2_rerouted.txt"
global_route -end_incremental

# routing, as in the kit-update ECO
# The clock trunk's nets lose their non-default rule while the router runs, because a router started on a routed
# database reads their wide, widely spaced wires as breaking that rule and rips them up.
# With ECO_KEEP_RULES (the derivative), they keep it: a net routed without its rule is written back without it,
# and every trunk segment then reads TAPER, at the layer's default width (all 40 in trg_eco, where trg had 38 at the
# rule's width).
set rule_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![env_var_equals ECO_KEEP_RULES 1]} {
    lappend rule_nets [list $net [$net getNonDefaultRule]]
    $net setNonDefaultRule NULL
  }
}
puts "eco2 route: rule nets held [lmap entry $rule_nets {[lindex $entry 0] getName}]"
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
puts "eco2 route: $antenna_rounds antenna repair rounds"

# nets left without wires
set open {}
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL"} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  utl::error FLW 945 "[llength $open] nets have no wires after routing: [lrange $open 0 19]"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
write_db $::env(RESULTS_DIR)/5_eco_route.odb
