# Capacitance and delay of three net classes on one database, for the comparison of the flow's estimate with
# sign-off's extraction (deep/estimate_gap.py reads the tables).
#   GAP_MODE   extracted  - GAP_ODB is routed and GAP_SPEF is sign-off's extraction of it
#              placement  - the flow's estimate as the clock tree step makes it (estimate_parasitics -placement)
#              route      - the flow's estimate at global route (global_route again, then -global_routing)
#   GAP_OUT    folder for the tables; GAP_LIST, in the estimate modes, is the net and endpoint list that the
#              extracted mode wrote.
# Classes: clock nets on the way from the port to each macro's A_CLK (macro_clock), the nets on the worst 200
# setup paths in func at the slow corner (setup200), and the nets on the macros' A_DOUT pins (a_dout).
proc fail {message} {
  puts "estimate gap                 FAIL  $message"
  exit 1
}
foreach name {GAP_MODE GAP_ODB GAP_OUT SRAM_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(GAP_MODE)
if {$mode ni {extracted placement route}} { fail "unknown mode $mode" }
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_LIBERTY)_slow_1p08V_125C.lib]
foreach file [concat $libraries [list $::env(GAP_ODB)] $::env(GAP_SDC)] {
  if {![file readable $file]} { fail "cannot read $file" }
}
foreach file $libraries { read_liberty $file }
read_db $::env(GAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
foreach file $::env(GAP_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

switch $mode {
  extracted {
    if {![file readable $::env(GAP_SPEF)]} { fail "cannot read $::env(GAP_SPEF)" }
    read_spef $::env(GAP_SPEF)
  }
  placement {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
  }
  route {
    source $::env(LAYER_PARASITICS_FILE)
    source $::env(TRG_FLOW)/global_route.tcl
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
  }
}
file mkdir $::env(GAP_OUT)
set scene [sta::cmd_scene]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# nets of each class
set classes [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm A_CLK] getNet]
  while {$net ne "NULL"} {
    dict set classes [$net getName] macro_clock
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input $iterm }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set classes [[$iterm getNet] getName] a_dout
    }
  }
}

set list_file $::env(GAP_OUT)/list.tsv
if {$mode eq "extracted"} {
  set list [open $list_file w]
  set count 0
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -sort_by_slack] {
    set endpoint [get_full_name [$path pin]]
    puts $list "endpoint\t$endpoint"
    foreach pin [[$path path] pins] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set name [[sta::sta_to_db_net $net] getName]
      if {![dict exists $classes $name]} {
        dict set classes $name setup200
        puts $list "net\t$name"
      }
    }
    incr count
  }
  close $list
  if {$count < 200} { fail "only $count setup paths found" }
} else {
  if {![file readable $list_file]} { fail "cannot read $list_file (run the extracted mode first)" }
  set list [open $list_file]
  while {[gets $list line] >= 0} {
    lassign [split $line \t] kind name
    if {$kind eq "net" && ![dict exists $classes $name]} { dict set classes $name setup200 }
  }
  close $list
}

# With GAP_ALL, every other routed signal net too (class other), for the fit of capacitance per layer.
if {[info exists ::env(GAP_ALL)] && $::env(GAP_ALL) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $classes [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set classes [$net getName] other
  }
}

# capacitance of each net, and routed length by layer where the database is routed
set out [open $::env(GAP_OUT)/nets_$mode.tsv w]
puts $out "class\tnet\twire_ff\tpin_ff\tlayers\tres_ohm"
set absent 0
dict for {name class} $classes {
  set db_net [$block findNet $name]
  # Nets that a later stage made (the margin stage's buffers) are absent from the estimate's database.
  if {$db_net eq "NULL" && $mode ne "extracted"} {
    incr absent
    continue
  }
  set sta_net [get_nets -quiet [string map {\\ {} [ {\[} ] {\]}} $name]]
  if {$sta_net eq ""} { set sta_net [get_nets -quiet $name] }
  if {$sta_net eq "" || $db_net eq "NULL"} { fail "net $name not found" }
  set layers {}
  if {$mode eq "extracted"} {
    set wire [$db_net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      set lengths [dict create]
      set previous {}
      while {1} {
        set opcode [$decoder next]
        # 0 PATH, 1 JUNCTION, 2 SHORT, 3 VWIRE, 4 POINT, 5 POINT_EXT, 6 VIA, 7 TECH_VIA, 8 RECT, ..., 12 END
        if {$opcode == 12} break
        if {$opcode in {0 1 2 3}} {
          set previous {}
        } elseif {$opcode in {4 5}} {
          set point [$decoder getPoint]
          if {$opcode == 5} { set point [lrange [$decoder getPoint_ext] 0 1] }
          if {$previous ne {}} {
            set layer [[$decoder getLayer] getName]
            set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
              abs([lindex $point 1] - [lindex $previous 1])}]
            dict incr lengths $layer $length
          }
          set previous $point
        }
      }
      dict for {layer length} $lengths { lappend layers "$layer=[format %.1f [expr {double($length) / $dbu}]]" }
    }
  }
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%s\t%.1f" $class $name \
    [expr {[$sta_net wire_capacitance $scene max] * 1e15}] [expr {[$sta_net pin_capacitance $scene max] * 1e15}] \
    [join $layers ,] [rsz::sum_parasitic_network_resist $sta_net]]
}
close $out

# clock arrival at each macro and at the registers, and slack at the 200 endpoints
set out [open $::env(GAP_OUT)/delays_$mode.tsv w]
puts $out "kind\tpin\tvalue_ns"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/A_CLK"]
  puts $out [format "macro_clock\t%s\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
set list [open $list_file]
while {[gets $list line] >= 0} {
  lassign [split $line \t] kind name
  if {$kind ne "endpoint"} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "endpoint $name not found" }
  set path [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} { fail "no path to $name" }
  puts $out [format "setup_slack\t%s\t%.4f" $name [expr {[$path slack] * 1e9}]]
  puts $out [format "data_arrival\t%s\t%.4f" $name [expr {[$path data_arrival_time] * 1e9}]]
}
close $list
close $out
puts "estimate gap $mode: [expr {[dict size $classes] - $absent}] nets written to $::env(GAP_OUT), $absent absent here"
