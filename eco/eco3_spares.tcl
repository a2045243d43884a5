source $::env(SCRIPTS_DIR)/load.tcl

foreach name {ECO_START ECO_CHAINS ECO_DONT_USE ECO_SDC RESULTS_DIR REPORTS_DIR} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 951 "$name is not set"
  }
}
foreach file [list $::env(ECO_START) $::env(ECO_CHAINS) $::env(ECO_DONT_USE) $::env(ECO_SDC)] {
  if {![file readable $file]} {
    utl::error FLW 952 "cannot read $file"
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

# spare set
# Each island holds the cells below, its clock leaf a sg13g2_buf_4 beside the repeater. A ring's set is two
# drive-2 flops and two muxes, clocked by an inverter of its own.
set island_set {
  flop sg13g2_sdfrbpq_1 4
  mux sg13g2_mux2_2 4
  nand sg13g2_nand2_2 2
  nor sg13g2_nor2_2 2
  aoi sg13g2_a21oi_2 1
  oai sg13g2_o21ai_1 1
  xor sg13g2_xor2_1 1
  xnor sg13g2_xnor2_1 1
  inv sg13g2_inv_2 2
  buf sg13g2_buf_4 1
  clock sg13g2_buf_4 1
}
set ring_set {
  flop sg13g2_sdfrbpq_2 2
  mux sg13g2_mux2_2 2
  clock sg13g2_inv_2 1
}
set tie_fanout 8
foreach {kind master_name count} [concat $island_set $ring_set {tie sg13g2_tielo 1 tie sg13g2_tiehi 1}] {
  if {[$db findMaster $master_name] eq "NULL" || $master_name in $banned} {
    utl::error FLW 953 "$master_name is missing from the kit or banned"
  }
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

# fanout as the kit counts it: every input pin and output port, antenna diodes aside
proc load_count {net} {
  set count [llength [lsearch -all [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc distance_to_net {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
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

proc micron {value} {
  return [format %.1f [expr {double($value) / $::dbu}]]
}

set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# floorplan
# The band lies between the two macro rows. The corner strips are the rows between the core edge and the outer
# macros, the north gap the space between the two middle macros of the north row.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  utl::error FLW 954 "[llength $macros] macros, 8 expected"
}
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set north [lsort -command by_x $north]
set south [lsort -command by_x $south]
set band_low [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set core_low [$core xMin]
set core_high [$core xMax]
puts "eco3 band: x [micron $core_low] to [micron $core_high], y [micron $band_low] to [micron $band_high] um"

# islands: name, clock, centre
set islands {}
set columns 7
set rows 4
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_low + ($column + 0.5) * ($core_high - $core_low) / $columns}]
    set y [expr {$band_low + ($row + 0.5) * ($band_high - $band_low) / $rows}]
    lappend islands [list band${column}${row} clk_smp [expr {round($x)}] [expr {round($y)}]]
  }
}
foreach {corner row outer} [list sw $south 0 nw $north 0 se $south end ne $north end] {
  set box [[lindex $row $outer] getBBox]
  set x [expr {$outer eq "0" ? ($core_low + [$box xMin]) / 2 : ([$box xMax] + $core_high) / 2}]
  lappend islands [list corner_$corner clk_smp [expr {round($x)}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set gap_low [[[lindex $north 1] getBBox] xMax]
set gap_high [[[lindex $north 2] getBBox] xMin]
set gap_y [expr {([[[lindex $north 1] getBBox] yMin] + [[[lindex $north 1] getBBox] yMax]) / 2}]
lappend islands [list gap_west hclk [expr {(3 * $gap_low + $gap_high) / 4}] $gap_y]
lappend islands [list gap_east hclk [expr {($gap_low + 3 * $gap_high) / 4}] $gap_y]

# ring sets: beside the pin-edge centre of each macro, on the band side
set ring_offset [expr {24 * $dbu}]
set rings {}
foreach inst $macros {
  if {![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> ring]} {
    utl::error FLW 955 "cannot tell the ring of macro [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$inst in $north ? [$box yMin] - $ring_offset : [$box yMax] + $ring_offset}]
  lappend rings [list ring$ring $ring $x $y]
}
set rings [lsort -index 1 -integer $rings]

# sink windows by clock and edge, spare flops apart
proc sink_windows {} {
  set windows [dict create]
  foreach {property corner} {arrival_max_rise slow arrival_min_rise fast} {
    foreach {clock edge} {clk_smp rise clk_smp fall hclk rise} {
      set low Inf
      set high -Inf
      set spare_low Inf
      set spare_high -Inf
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set arrival [get_property $pin $property]
        if {[string match spare_* [get_full_name $pin]]} {
          set spare_low [expr {min($spare_low, $arrival)}]
          set spare_high [expr {max($spare_high, $arrival)}]
        } else {
          set low [expr {min($low, $arrival)}]
          set high [expr {max($high, $arrival)}]
        }
      }
      dict set windows "$corner $clock $edge" [list $low $high $spare_low $spare_high]
    }
  }
  return $windows
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set start_window [sink_windows]

remove_fillers

# island centres
# Each centre moves to the 30 um square with the least cell area within 60 um, at a place from which every
# register of its domain that is nearest to it lies within 290 um. At the band's average density a fixed point
# often lands in a full region, and legalization then spreads the island over twice that. The north gap holds
# clk_smp registers too (the reset synchronizer and the bridge's clk_smp side), which only a band island covers.
set bin [expr {10 * $dbu}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre $inst] x y
  set master [$inst getMaster]
  dict incr occupied "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}
proc window_area {x y} {
  set area 0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$x / $::bin + $i}] [expr {$y / $::bin + $j}]"
      if {[dict exists $::occupied $key]} {
        incr area [dict get $::occupied $key]
      }
    }
  }
  return $area
}

set channel [open $::env(ECO_CHAINS)]
gets $channel
set registers [dict create]
while {[gets $channel row] >= 0} {
  lassign [split $row "\t"] - - clock edge name
  if {$edge ne "rise"} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 968 "no register $name of $::env(ECO_CHAINS) in the database"
  }
  dict lappend registers $clock [centre $inst]
}
close $channel

set served [dict create]
foreach island $islands {
  dict set served [lindex $island 0] {}
}
dict for {clock points} $registers {
  foreach point $points {
    set nearest {}
    set nearest_distance Inf
    foreach island $islands {
      lassign $island name island_clock x y
      if {$island_clock ne $clock} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    dict lappend served $nearest $point
  }
}

# candidates compare by their leading figures in turn
proc better {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

set reach [expr {290 * $dbu}]
set moved_islands {}
foreach island $islands {
  lassign $island name clock x y
  set best {}
  for {set dx -6} {$dx <= 6} {incr dx} {
    for {set dy -6} {$dy <= 6} {incr dy} {
      set nx [expr {$x + $dx * $bin}]
      set ny [expr {$y + $dy * $bin}]
      set farthest 0
      foreach point [dict get $served $name] {
        set farthest [expr {max($farthest, abs([lindex $point 0] - $nx) + abs([lindex $point 1] - $ny))}]
      }
      set candidate [list [expr {$farthest <= $reach ? 0 : $farthest}] [window_area $nx $ny] \
        [expr {abs($dx) + abs($dy)}] $nx $ny]
      if {$best eq {} || [better $candidate $best]} {
        set best $candidate
      }
    }
  }
  lappend moved_islands [list $name $clock [lindex $best 3] [lindex $best 4]]
}
set islands $moved_islands

# ring sets move along the pin edge only, by up to 20 um
set moved_rings {}
foreach ring $rings {
  lassign $ring name index x y
  set best {}
  for {set dx -2} {$dx <= 2} {incr dx} {
    set nx [expr {$x + $dx * $bin}]
    set candidate [list 0 [window_area $nx $y] [expr {abs($dx)}] $nx $y]
    if {$best eq {} || [better $candidate $best]} {
      set best $candidate
    }
  }
  lappend moved_rings [list $name $index [lindex $best 3] [lindex $best 4]]
}
set rings $moved_rings

# cells
# Every island's cells start on a small grid around its centre, and legalization moves them to free sites.
proc create_set {island set x y} {
  set cells {}
  foreach {kind master_name count} $set {
    for {set index 0} {$index < $count} {incr index} {
      set name [expr {$kind eq "clock" ? "spare_${island}_clock" : "spare_${island}_$kind$index"}]
      set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 956 "cannot create $name"
      }
      lappend cells $inst
    }
  }
  set width [expr {28 * $::dbu}]
  set pitch [expr {round(3.78 * $::dbu)}]
  set row_count [expr {int(ceil([tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / double($width))) + 1}]
  set cx [expr {$x - $width / 2}]
  set cy [expr {$y - $row_count * $pitch / 2}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cx + $cell_width > $x + $width / 2} {
      set cx [expr {$x - $width / 2}]
      incr cy $pitch
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx $cell_width
  }
  return $cells
}

set island_cells [dict create]
foreach island $islands {
  lassign $island name clock x y
  dict set island_cells $name [create_set $name $island_set $x $y]
}
foreach ring $rings {
  lassign $ring name - x y
  dict set island_cells $name [create_set $name $ring_set $x $y]
}

# ties
# Every logic input is tied low and every flop reset high, at most eight pins to a tie cell. The flops' scan
# data, scan enable and clock pins are joined below.
proc tie {island pins master_name} {
  set index 0
  set count 0
  for {set first 0} {$first < [llength $pins]} {incr first $::tie_fanout} {
    set name spare_${island}_[string range $master_name 7 end]$index
    set cell [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$cell getFirstOutput] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $::tie_fanout - 1}]] {
      $iterm connect $net
    }
    lassign [centre [[lindex $pins $first] getInst]] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict lappend ::island_cells $island $cell
    incr index
  }
  return $index
}

set tie_count 0
dict for {island cells} $island_cells {
  set low {}
  set high {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK SCD SCE}} continue
      if {$pin eq "A" && [string match *_clock [$inst getName]]} continue
      if {$pin eq "RESET_B"} {
        lappend high $iterm
      } else {
        lappend low $iterm
      }
    }
  }
  incr tie_count [tie $island $low sg13g2_tielo]
  incr tie_count [tie $island $high sg13g2_tiehi]
}
puts "eco3 ties: $tie_count tie cells"

# ungated clock buffers of each domain
# Only buffers below an ungated register tap, through buffers only, qualify, and none whose parent is a tap,
# trunk or non-default-rule net or that feeds an SRAM clock pin. A leaf drives rising-edge scan flops.
proc tree_buffers {root} {
  set buffers {}
  set queue [list $root]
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
    if {$net eq $root} continue
    set buffer [[net_driver $net] getInst]
    set parent [[$buffer findITerm A] getNet]
    if {[$net getNonDefaultRule] ne "NULL" || [$parent getNonDefaultRule] ne "NULL"
        || [string match clk_smp_t* [$parent getName]] || $parent eq $root
        || [string match *u_macro_clock* [$buffer getName]]} continue
    lappend buffers [list $buffer [expr {$registers > 0}]]
  }
  return $buffers
}

set tree_buffers [dict create clk_smp {} hclk {}]
foreach {clock tap} {clk_smp clk_smp_tap_west_registers_net clk_smp clk_smp_tap_east_registers_net hclk hclk_regs} {
  set net [$block findNet $tap]
  if {$net eq "NULL"} {
    utl::error FLW 957 "no net $tap"
  }
  dict lappend tree_buffers $clock {*}[tree_buffers $net]
}
dict for {clock buffers} $tree_buffers {
  set leaves [llength [lsearch -all -index 1 $buffers 1]]
  puts "eco3 clock: [llength $buffers] ungated buffers of $clock, $leaves of them leaves"
  if {$leaves == 0} {
    utl::error FLW 958 "no ungated leaf buffer of $clock"
  }
}

# island clock leaves
# The island's clock buffer joins the parent net of the nearest leaf buffer whose parent has room, so that no
# existing leaf gains load. Where no such leaf lies within reach, a long stub on the parent would slow its other
# leaves and clock the island late, so a copy of the parent's own driver on the net above feeds the island instead.
proc island_flops {island} {
  return [lmap inst [dict get $::island_cells $island] {
    expr {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
}

set leaf_reach [expr {150 * $dbu}]
proc allowed_parent {net} {
  return [expr {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL" && ![string match clk_smp_t* [$net getName]]
    && ![string match hclk* [$net getName]] && [load_count $net] < 8}]
}
proc clone_leaf {name clock x y} {
  set nearest NULL
  set nearest_distance Inf
  set feed_source NULL
  set feed_distance Inf
  foreach entry [dict get $::tree_buffers $clock] {
    lassign $entry buffer leaf
    if {!$leaf} continue
    set parent [[$buffer findITerm A] getNet]
    lassign [centre $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {[load_count $parent] < 8 && $distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
    set driver [net_driver $parent]
    if {$driver ne "NULL" && $distance < $feed_distance
        && [allowed_parent [[[$driver getInst] findITerm A] getNet]]} {
      set feed_source [$driver getInst]
      set feed_distance $distance
    }
  }
  set leaf [$::block findInst spare_${name}_clock]
  if {$nearest ne "NULL" && $nearest_distance <= $::leaf_reach} {
    set parent [[$nearest findITerm A] getNet]
    set kind "beside [$nearest getName], [micron $nearest_distance] um away,"
  } elseif {$feed_source ne "NULL"} {
    set feed [odb::dbInst_create $::block [$feed_source getMaster] spare_${name}_feed]
    set parent [odb::dbNet_create $::block spare_${name}_feed_net]
    $parent setSigType CLOCK
    [$feed findITerm A] connect [[$feed_source findITerm A] getNet]
    [$feed getFirstOutput] connect $parent
    lassign [centre $feed_source] fx fy
    $feed setLocation $fx $fy
    $feed setPlacementStatus PLACED
    dict lappend ::island_cells $name $feed
    set kind "fed by [$feed getName], a copy of [$feed_source getName] on\
      [[[$feed_source findITerm A] getNet] getName] (fanout [load_count [[$feed_source findITerm A] getNet]]),\
      [micron $feed_distance] um away,"
  } else {
    utl::error FLW 959 "no leaf buffer of $clock with room on its parent net or the net above for $name"
  }
  set net [odb::dbNet_create $::block spare_${name}_clock_net]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $parent
  [$leaf getFirstOutput] connect $net
  foreach flop [island_flops $name] {
    [$flop findITerm CLK] connect $net
  }
  dict set ::clock_net_of $name $net
  lappend ::clock_lines "$name: [$leaf getName] ([[$leaf getMaster] getName]) $kind on [$parent getName]"
}

set clock_net_of [dict create]
set clock_lines {}
foreach island $islands {
  lassign $island name clock x y
  clone_leaf $name $clock $x $y
}

# ring sets
# The only ungated net of a ring's inverted branch lies ahead of its launch gate and is clocked about 0.4 ns
# before the falling-edge sinks. An inverter beside the ring set on the parent net of a nearby rising-edge leaf
# puts the spare flops inside the falling-edge window.
foreach ring $rings {
  lassign $ring name index x y
  clone_leaf $name clk_smp $x $y
}
foreach line $clock_lines {
  puts "eco3 clock: $line"
}

# scan enable
# Each flop joins the nearest net of the scan_en tree with room. Where none lies within reach, the island gets a
# buffer of its own on the nearest net with room, the enable nets of earlier islands included. A corner island's
# buffer sits in the band 50 um below its strip, so that its output runs straight up the strip. From farther
# east the router takes the macro's pin edge instead and leaves shorts to the macro and the supply there.
set enable_root [[$block findBTerm scan_en] getNet]
set enable_nets {}
set queue [list $enable_root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  lappend enable_nets $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
}
set enable_nets [lrange $enable_nets 1 end]

proc nearest_enable {x y room} {
  set best NULL
  set best_distance Inf
  foreach net $::enable_nets {
    if {[load_count $net] + $room > 8} continue
    set distance [distance_to_net $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set enable_reach [expr {60 * $dbu}]
set corner_entry [expr {50 * $dbu}]
set enable_buffers 0
set enable_lines {}
dict for {island cells} $island_cells {
  set flops [island_flops $island]
  set joined {}
  foreach flop $flops {
    lassign [nearest_enable {*}[centre $flop] 1] net distance
    if {$net eq "NULL" || $distance > $enable_reach} break
    [$flop findITerm SCE] connect $net
    lappend joined $flop
  }
  if {[llength $joined] == [llength $flops]} continue
  foreach flop $joined {
    [$flop findITerm SCE] disconnect
  }
  lassign [centre [lindex $flops 0]] x y
  if {[string match corner_* $island]} {
    set y [expr {$y > ($band_low + $band_high) / 2 ? $band_high - $corner_entry : $band_low + $corner_entry}]
  }
  lassign [nearest_enable $x $y 1] net distance
  if {$net eq "NULL"} {
    utl::error FLW 963 "no scan enable net with room for island $island"
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] spare_${island}_enable]
  set branch [odb::dbNet_create $block spare_${island}_enable_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  foreach flop $flops {
    [$flop findITerm SCE] connect $branch
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict lappend island_cells $island $buffer
  lappend enable_nets $branch
  incr enable_buffers
  lappend enable_lines "$island: [$buffer getName] on [$net getName], [micron $distance] um away"
}
puts "eco3 scan enable: $enable_buffers islands with an enable buffer"
foreach line $enable_lines {
  puts "eco3 scan enable: $line"
}

# scan: read the chains of the start database
set channel [open $::env(ECO_CHAINS)]
set header [gets $channel]
if {$header ne "chain\tposition\tclock\tedge\tinstance"} {
  utl::error FLW 964 "unexpected header in $::env(ECO_CHAINS)"
}
set chain_rows [dict create]
while {[gets $channel row] >= 0} {
  lassign [split $row "\t"] chain index clock edge name
  dict lappend chain_rows $chain [list $clock $edge $name]
}
close $channel

set place_of [dict create]
foreach inst [$block getInsts] {
  dict set place_of [string map {\\ {}} [$inst getName]] [centre $inst]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest-neighbour walk through the flops of an island from one point, and its length
proc island_walk {flops from} {
  set walk {}
  set length 0
  set at $from
  while {[llength $flops] > 0} {
    set nearest 0
    set nearest_distance Inf
    set index 0
    foreach flop $flops {
      set distance [manhattan $at [centre $flop]]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    lappend walk [lindex $flops $nearest]
    set at [centre [lindex $flops $nearest]]
    set flops [lreplace $flops $nearest $nearest]
    set length [expr {$length + $nearest_distance}]
  }
  return [list $walk $length $at]
}

# Each island's flops go into the link of a chain of their clock and edge that the walk lengthens least. hclk
# flops go to chain 0, the rings' flops to chain 1 and the other clk_smp flops to chains 2 to 15.
proc stitch {island chains after} {
  set flops [island_flops $island]
  set best_cost Inf
  foreach chain $chains {
    set rows [dict get $::chain_rows $chain]
    for {set index 0} {$index < [llength $rows] - 1} {incr index} {
      if {![string match $after [lindex $rows $index 2]]} continue
      set a [dict get $::place_of [lindex $rows $index 2]]
      if {[manhattan $a [centre [lindex $flops 0]]] > $best_cost + 400 * $::dbu} continue
      set next [dict get $::place_of [lindex $rows [expr {$index + 1}] 2]]
      lassign [island_walk $flops $a] walk length at
      set cost [expr {$length + [manhattan $at $next] - [manhattan $a $next] + [dict get $::added $chain] * $::chain_penalty}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $index $walk]
      }
    }
  }
  lassign $best chain index walk
  set rows [dict get $::chain_rows $chain]
  set before [lindex $rows $index 2]
  set after_pin [[$::block findInst [string map {[ \\[ ] \\]} [lindex $rows [expr {$index + 1}] 2]]] findITerm SCD]
  set scan_net [$after_pin getNet]
  set driver [net_driver [signal_root $scan_net]]
  if {$driver eq "NULL" || [string map {\\ {}} [[$driver getInst] getName]] ne $before} {
    utl::error FLW 965 "the scan link after $before in chain $chain is not where the chain file says"
  }
  $after_pin disconnect
  foreach flop $walk {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [odb::dbNet_create $::block [$flop getName]_scan_net]
    [$flop findITerm Q] connect $scan_net
  }
  $after_pin connect $scan_net
  lassign [lindex $rows $index] clock edge
  set inserted [lmap flop $walk {list $clock $edge [$flop getName]}]
  dict set ::chain_rows $chain [concat [lrange $rows 0 $index] $inserted [lrange $rows [expr {$index + 1}] end]]
  dict incr ::added $chain [llength $walk]
  foreach flop $walk {
    dict set ::place_of [$flop getName] [centre $flop]
  }
  return "$island: chain $chain after $before, [micron $best_cost] um added"
}

# Each spare flop already in a chain counts as 10 um of scan wire, so that no chain takes most of them.
set chain_penalty [expr {10 * $dbu}]
set added [dict create]
foreach chain [dict keys $chain_rows] {
  dict set added $chain 0
}
set stitch_lines {}
# A corner island goes in behind the flops of a band island, so that the long link into its strip is a spare's
# own scan net and no functional net of the start database gains the wire.
foreach island $islands {
  lassign $island name clock
  set chains [expr {$clock eq "hclk" ? {0} : {2 3 4 5 6 7 8 9 10 11 12 13 14 15}}]
  lappend stitch_lines [stitch $name $chains [expr {[string match corner_* $name] ? "spare_band*" : "*"}]]
}
foreach ring $rings {
  lappend stitch_lines [stitch [lindex $ring 0] {1} *]
}
foreach line $stitch_lines {
  puts "eco3 scan: $line"
}
foreach chain [lsort -integer [dict keys $chain_rows]] {
  foreach row [dict get $chain_rows $chain] {
    lassign $row clock edge name
    if {$clock ne [lindex [dict get $chain_rows $chain] 0 0] || $edge ne [lindex [dict get $chain_rows $chain] 0 1]} {
      utl::error FLW 966 "chain $chain mixes clocks or edges at $name"
    }
  }
}
set channel [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $channel $header
foreach chain [lsort -integer [dict keys $chain_rows]] {
  set position 0
  foreach row [dict get $chain_rows $chain] {
    lassign $row clock edge name
    puts $channel "$chain\t$position\t$clock\t$edge\t$name"
    incr position
  }
}
close $channel

# legalization
# Every cell of the start database is locked, so that only the spares move.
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

# island spread without the feeds, and area
set spare_area 0
set island_lines {}
dict for {island cells} $island_cells {
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cells [lmap inst $cells {expr {[string match *_feed [$inst getName]] ? [continue] : $inst}}]
  set xs [lmap inst $cells {lindex [centre $inst] 0}]
  set ys [lmap inst $cells {lindex [centre $inst] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend island_lines [format "%-12s %2d cells, spread %5.1f x %5.1f um" $island [llength $cells] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}
set channel [open $::env(REPORTS_DIR)/eco3_islands.txt w]
puts $channel [join $island_lines "\n"]
close $channel
set spare_count [tcl::mathop::+ {*}[lmap cells [dict values $island_cells] {llength $cells}]]
puts [format "eco3 spares: %d cells, %.0f um2, in %d islands and %d ring sets" $spare_count $spare_area \
  [llength $islands] [llength $rings]]
set widest [lindex [lsort -real -index end [lmap line $island_lines {list $line [lindex $line end-3]}]] end 0]
puts "eco3 widest island: $widest"

# no start cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  utl::error FLW 967 "$moved cells of the start database moved"
}

# clock arrival of the spare flops against the start window, on the placement estimate
estimate_parasitics -placement
set after_window [sink_windows]
dict for {key window} $after_window {
  lassign $window low high spare_low spare_high
  lassign [dict get $start_window $key] start_low start_high
  puts [format "eco3 estimate: %s spares %.3f to %.3f ns, other sinks %.3f to %.3f ns, at the start %.3f to %.3f ns" \
    $key $spare_low $spare_high $low $high $start_low $start_high]
}

set channel [open $::env(REPORTS_DIR)/eco3_arrivals.txt w]
foreach pin [get_pins -quiet spare_*_flop0/CLK] {
  puts $channel [format "%-28s slow %.3f fast %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_min_rise]]
}
close $channel

write_db $::env(RESULTS_DIR)/5_eco3_spares.odb
