set failures 0

proc result {item passed figure} {
  puts [format "%-28s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc give_up {item figure} {
  result $item 0 $figure
  puts "check_floorplan: $::failures failed"
  exit 1
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc through_buffer {master} {
  regexp {^sg13g2_(buf_|inv_|dlygate)} $master
}

proc source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    if {$driver eq "NULL" || [string match *dbBTerm $driver]
        || ![through_buffer [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# scan inputs and scan_out ports reached from a net over buffers and inverters
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [through_buffer $master]} {
        set output [[[$iterm getInst] getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# inputs
foreach name {RESULTS_DIR LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "flow settings" "$name is not set"
  }
}
set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set placed_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "[file rootname $placed_odb].sdc"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
foreach file [list $floorplan_odb $placed_odb $placed_sdc {*}$::env(LIB_FILES)] {
  if {![file readable $file]} {
    give_up "inputs" "cannot read $file"
  }
}

# utilization at the floorplan, standard cells and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set floorplan_block [[$floorplan getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL})} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
# The target is the level's own (TRG_FLOORPLAN_UTILIZATION in its settings), the specification's 52% by default.
set target 52.0
if {[info exists ::env(TRG_FLOORPLAN_UTILIZATION)]} {
  if {![string is double -strict $::env(TRG_FLOORPLAN_UTILIZATION)]} {
    give_up "utilization" "TRG_FLOORPLAN_UTILIZATION is not a number: $::env(TRG_FLOORPLAN_UTILIZATION)"
  }
  set target [expr {double($::env(TRG_FLOORPLAN_UTILIZATION))}]
}
result "utilization" [expr {abs($utilization - $target) <= 1.5}] \
  [format "%.1f%% at the floorplan (%g +- 1.5)" $utilization $target]
odb::dbDatabase_destroy $floorplan

read_db $placed_odb
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_sdc $placed_sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

set aspect [expr {double([$core dx]) / [$core dy]}]
result "core aspect" [expr {abs($aspect - 1.6) <= 0.08}] [format "%.3f wide:tall, core %.1f x %.1f um (1.6 +- 0.08)" \
  $aspect [um [$core dx]] [um [$core dy]]]

# macro rows and columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [dict create north {} south {}]
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {g_ring\\?\[(\d+)\\?\]} $name -> ring]} {
    lappend wrong "$name not a ring macro"
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
  set orient [expr {$row eq "north" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orient} {
    lappend wrong "ring $ring [$inst getOrient] in the $row row"
  }
  if {($ring % 2 == 0) != ($row eq "north")} {
    lappend wrong "ring $ring in the $row row"
  }
  if {![$inst isFixed]} {
    lappend wrong "ring $ring not fixed"
  }
  dict lappend rows $row [list $ring [$box xMin]]
}
set columns {}
foreach row {north south} {
  set order {}
  foreach entry [lsort -integer -index 1 [dict get $rows $row]] {
    lappend order [lindex $entry 0]
  }
  set expected [lsort -integer $order]
  if {$order ne $expected} {
    lappend wrong "$row row from the west is $order"
  }
  lappend columns "$row [join $order {,}]"
}
result "macro placement" [expr {[llength $macros] == 8 && [llength $wrong] == 0}] \
  "[llength $macros] macros, [join $columns {; }] [join $wrong {; }]"

# keep-out around each macro
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if {$halo_y eq ""} {
  set halo_y $halo_x
}
set intruders 0
set nearest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set outline [$macro getBBox]
    set dx [um [expr {max(0, [$outline xMin] - [$box xMax], [$box xMin] - [$outline xMax])}]]
    set dy [um [expr {max(0, [$outline yMin] - [$box yMax], [$box yMin] - [$outline yMax])}]]
    if {$dx < $halo_x - 0.005 && $dy < $halo_y - 0.005} {
      incr intruders
    }
    set clearance [expr {max($dx, $dy)}]
    if {$nearest eq "" || $clearance < $nearest} {
      set nearest $clearance
    }
  }
}
result "macro keep-out" [expr {$halo_x > 0 && $halo_y > 0 && $intruders == 0}] \
  [format "halo %s x %s um, %d cells inside, nearest cell %.2f um" $halo_x $halo_y $intruders $nearest]

# corner strips
# Where the floorplan keeps the strips beside the outer macros free (CORNER_STRIPS_FREE), no register may stand
# there, because its clock would come last.
if {[info exists ::env(CORNER_STRIPS_FREE)] && $::env(CORNER_STRIPS_FREE)} {
  set west_edge [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]]
  set east_edge [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
  set band_low [tcl::mathfunc::max {*}[lmap macro $macros {
    expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2 < $middle ? [[$macro getBBox] yMax] : 0}}]]
  set band_high [tcl::mathfunc::min {*}[lmap macro $macros {
    expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2 > $middle ? [[$macro getBBox] yMin] : [$core yMax]}}]]
  set in_strips {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x < $west_edge || $x > $east_edge) && ($y < $band_low || $y > $band_high)} {
      lappend in_strips [$inst getName]
    }
  }
  result "corner strips" [expr {[llength $macros] == 8 && [llength $in_strips] == 0}] \
    [format "%d registers beside the outer macros, strips %.1f um wide %s" [llength $in_strips] \
    [um [expr {$west_edge - [$core xMin]}]] [join [lrange $in_strips 0 4] {, }]]
}

# read data registers at their macro
# Where the floorplan puts each register that an A_DOUT pin feeds beside its pin (READ_DATA_MAX_UM), the
# distance from pin to register, over any buffers between them, stays under that figure, so that the A_DOUT nets
# keep within the macro's capacitance limit.
if {[info exists ::env(READ_DATA_MAX_UM)] && $::env(READ_DATA_MAX_UM) ne ""} {
  set distances {}
  set farthest ""
  set unreached {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match {A_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set pin_box [$iterm getBBox]
      set register NULL
      set nets [list [$iterm getNet]]
      while {[llength $nets] > 0 && $register eq "NULL"} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isSequential]} {
            set register $inst
            break
          }
          if {[through_buffer [[$inst getMaster] getName]]} {
            lappend nets [[$inst getFirstOutput] getNet]
          }
        }
      }
      if {$register eq "NULL"} {
        lappend unreached "[$macro getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set box [$register getBBox]
      set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin_box xMin] + [$pin_box xMax]) / 2) \
        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]]
      if {$distances eq {} || $distance > [tcl::mathfunc::max {*}$distances]} {
        set farthest [$register getName]
      }
      lappend distances $distance
    }
  }
  if {[llength $distances] == 0} {
    result "read data at pins" 0 "no register behind any A_DOUT pin"
  } else {
    set worst [tcl::mathfunc::max {*}$distances]
    result "read data at pins" [expr {[llength $unreached] == 0 && $worst <= $::env(READ_DATA_MAX_UM)}] \
      [format "%d registers, largest distance %.1f um (%s), mean %.1f um, limit %s um, %d pins without register %s" \
      [llength $distances] $worst $farthest [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
      $::env(READ_DATA_MAX_UM) [llength $unreached] [join [lrange $unreached 0 2] {, }]]
  }
}

# pin edges
set sides {
  west {smp_* ext_trig}
  east {rd_* trig_out}
  north {clk_smp hclk rst_smp_n hresetn h* scan_* test_mode}
}
set pins 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set box [$bterm getBBox]
  set side unplaced
  if {[$bterm getFirstPinPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side inside
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
}
result "pin edges" [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] of $pins ports off their edge [lrange $misplaced 0 5]"

# routing layers
set tech [[ord::get_db] getTech]
result "routing layers (settings)" \
  [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set block_range "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to\
  [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
result "routing layers (database)" [expr {[$block getMaxRoutingLayer] <= $top_level}] "signals $block_range"
set high_signal 0
set top_metal2 0
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {"TopMetal2" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
          incr top_metal2
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2
      } elseif {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
        incr high_signal
      }
    }
  }
}
result "signal pins above Metal5" [expr {$high_signal == 0}] "$high_signal shapes"
result "TopMetal2 unused" [expr {$top_metal2 == 0}] "$top_metal2 shapes"

# clock and edge of every register, as timing sees them
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach register [all_registers -${edge}_clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {![[$inst getMaster] isBlock]} {
        dict lappend clock_of [$inst getName] "[get_name $clock] $edge"
      }
    }
  }
}

# scan chains
set data_ports {
  clk_smp {smp_* ext_trig rd_*}
  hclk {h*}
}
set chain_clock {0 {hclk rise} 1 {clk_smp fall}}
set chained [dict create]
set lengths {}
set eco_added [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set item "scan chain $chain"
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    result $item 0 "scan_in\[$chain\] not connected"
    continue
  }
  set net [$scan_in getNet]
  set order {}
  set problem ""
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after [llength $order] flops"
    } elseif {[string match *dbBTerm [lindex $loads 0]]} {
      if {[[lindex $loads 0] getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [[lindex $loads 0] getName]"
      }
      break
    } else {
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $chained [$inst getName]]} {
        set problem "[$inst getName] already on chain [dict get $chained [$inst getName]]"
      }
      dict set chained [$inst getName] $chain
      lappend order $inst
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$problem ne ""} {
    result $item 0 $problem
    continue
  }

  set clocks {}
  foreach inst $order {
    set name [$inst getName]
    foreach clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "unclocked"}] {
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
    }
  }
  set expected [expr {[dict exists $chain_clock $chain] ? [dict get $chain_clock $chain] : {clk_smp rise}}]

  # synchroniser first stage at the end
  # A first stage takes D, over buffers and inverters only, from a register of another clock, from a port that
  # is not a data port of its clock, or from a tie with its reset straight from a port; or it sits in an
  # instance named *sync* and takes D from outside that instance.
  set last [lindex $order end]
  set last_name [$last getName]
  set source [source_of [[$last findITerm D] getNet]]
  set group [string range $last_name 0 [expr {[string last . $last_name] - 1}]]
  set first_stage 0
  set source_name ""
  if {[string match *dbBTerm $source]} {
    set first_stage 1
    foreach pattern [dict get $data_ports [lindex $expected 0]] {
      if {[string match $pattern [$source getName]]} {
        set first_stage 0
      }
    }
  } elseif {[string match *dbITerm $source]} {
    set source_name [[$source getInst] getName]
    if {[dict exists $clock_of $source_name]} {
      set first_stage [expr {[lindex [dict get $clock_of $source_name] 0 0] ne [lindex $expected 0]}]
    } elseif {[string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      set first_stage [string match *dbBTerm [source_of [[$last findITerm RESET_B] getNet]]]
    }
  }
  if {[string match *sync* $group] && [string first "$group." $source_name] != 0} {
    set first_stage 1
  }

  # flops that a functional ECO stitched in are counted apart, so that the balance of the flow's chains is still
  # held to its bound while the ECO's own additions are listed
  set added 0
  if {[info exists ::env(ECO_FLOPS)]} {
    foreach inst $order {
      foreach pattern $::env(ECO_FLOPS) {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
          incr added
          dict incr eco_added $chain
          break
        }
      }
    }
  }
  lappend lengths [expr {[llength $order] - $added}]
  result $item [expr {$clocks eq [list $expected] && !$first_stage && [llength $order] > 0}] \
    "[llength $order] flops, [join $clocks {, }], ends on [string map {\\ {}} $last_name][expr {$first_stage ? " (synchroniser first stage)" : ""}]"
}
result "scan chain count" [expr {[llength $lengths] == 16}] "[llength $lengths] of 16 chains traced"
set balanced [lrange $lengths 2 end]
if {[llength $balanced] > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
  set note ""
  if {[info exists ::env(ECO_FLOPS)]} {
    set total [tcl::mathop::+ 0 {*}[dict values $eco_added]]
    set note ", without the $total ECO flops ([join [lmap {chain count} $eco_added {string cat "chain $chain: $count"}] {, }])"
    if {$total == 0} {
      result "scan chain ECO flops" 0 "no chained flop matches $::env(ECO_FLOPS)"
    }
  }
  result "scan chain balance" [expr {$spread <= 2}] "chains 2 to 15 differ by $spread flops$note"
}

set unchained {}
dict for {name clock} $clock_of {
  if {![dict exists $chained $name]} {
    lappend unchained [string map {\\ {}} $name]
  }
}
result "flops on chains" [expr {[llength $unchained] == 0}] \
  "[dict size $chained] of [dict size $clock_of] registers, unchained [lrange $unchained 0 4]"

set scan_enable [$block findBTerm scan_en]
set loose 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ($scan_enable eq "NULL" || [source_of [$enable getNet]] ne $scan_enable)} {
    incr loose
  }
}
result "scan enable" [expr {$scan_enable ne "NULL" && $loose == 0}] "$loose SCE pins not driven from scan_en"

source [file join [file dirname [info script]] count_banned.tcl]
if {$banned_count > 0} {
  incr failures
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
