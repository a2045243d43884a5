set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# spare sets
# A gap island holds the island set with four more flops, so that it serves the hclk and the clk_smp registers
# of the north gap. Its flops 0 to 3 are clocked by hclk and 4 to 7 by clk_smp.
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
}
set gap_set $island_set
lset gap_set 2 8
set ring_set {
  flop sg13g2_sdfrbpq_2 2
  mux sg13g2_mux2_2 2
}
set gap_hclk_flops 4
set tie_fanout 8

foreach {kind master_name count} [concat $gap_set $ring_set {tie sg13g2_tielo 1 tie sg13g2_tiehi 1}] {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 131 "spare cell $master_name is missing from the libraries"
  }
  if {$master_name in $::env(DONT_USE_CELLS)} {
    utl::error FLW 132 "spare cell $master_name is banned"
  }
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port and inversions above a clock pin, over buffers, inverters and clock gates
proc spare_clock_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  list {} $inversions
}

# floorplan
# The band lies between the macro rows, and the north gap between the two middle macros of the north row.
set core [$block getCoreArea]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[[$inst getBBox] yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend north $inst
  } else {
    lappend south $inst
  }
}
if {[llength $north] != 4 || [llength $south] != 4} {
  utl::error FLW 133 "spares expect two rows of four macros, found [llength $north] north and [llength $south] south"
}
proc spare_by_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}
set north [lsort -command spare_by_x $north]
set south [lsort -command spare_by_x $south]
set band_low [tcl::mathfunc::max {*}[lmap inst $south {[$inst getBBox] yMax}]]
set band_high [tcl::mathfunc::min {*}[lmap inst $north {[$inst getBBox] yMin}]]
set core_low [$core xMin]
set core_high [$core xMax]

# band islands on a 7 x 4 grid
set sets {}
set columns 7
set rows 4
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_low + ($column + 0.5) * ($core_high - $core_low) / $columns)}]
    set y [expr {round($band_low + ($row + 0.5) * ($band_high - $band_low) / $rows)}]
    lappend sets [list band$column$row band $x $y]
  }
}

# gap islands, a quarter of the gap in from each macro, halfway up the north row
set gap_low [[[lindex $north 1] getBBox] xMax]
set gap_high [[[lindex $north 2] getBBox] xMin]
set gap_box [[lindex $north 1] getBBox]
set gap_y [expr {([$gap_box yMin] + [$gap_box yMax]) / 2}]
lappend sets [list gap_west gap [expr {(3 * $gap_low + $gap_high) / 4}] $gap_y]
lappend sets [list gap_east gap [expr {($gap_low + 3 * $gap_high) / 4}] $gap_y]

# ring sets on the band side of each macro, 24 um from the centre of its signal pins
set ring_offset [expr {24 * $dbu}]
foreach inst [concat $north $south] {
  if {![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> ring]} {
    utl::error FLW 133 "macro [$inst getName] belongs to no ring"
  }
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set box [$inst getBBox]
  set x [expr {[llength $xs] ? [tcl::mathop::+ {*}$xs] / [llength $xs] : ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$inst in $north ? [$box yMin] - $ring_offset : [$box yMax] + $ring_offset}]
  lappend sets [list ring$ring ring $x $y]
}

# clock nets
set clock_smp [[$block findBTerm clk_smp] getNet]
set clock_bus [[$block findBTerm hclk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_smp eq "NULL" || $clock_bus eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 134 "no net on port clk_smp, hclk or scan_en"
}

# Synthesis inverts clk_smp ahead of the falling-edge SRAM input registers and launch gates of the rings. A ring
# set hangs on the inverted net that its own ring's falling-edge registers use.
set inverted_net [dict create]
foreach iterm [$clock_smp getITerms] {
  set inverter [$iterm getInst]
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} continue
  set net [[$inverter getFirstOutput] getNet]
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![regexp {^g_ring\\?\[(\d+)\\?\]} [[$load getInst] getName] -> ring]} continue
    if {![dict exists $inverted_net ring$ring] || ([[$load getMTerm] getName] eq "CLK"
        && [string match sg13g2_sdfrbpq* [[[$load getInst] getMaster] getName]])} {
      dict set inverted_net ring$ring $net
    }
  }
}
foreach entry $sets {
  lassign $entry name kind
  if {$kind eq "ring" && ![dict exists $inverted_net $name]} {
    utl::error FLW 134 "no inverted clk_smp net clocks the falling-edge registers of $name"
  }
}

# registers by clock, rising edge only
set source_of [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $source_of $net]} {
    dict set source_of $net [spare_clock_source $net]
  }
  lassign [dict get $source_of $net] port inversions
  if {$port in {clk_smp hclk} && $inversions % 2 == 0} {
    dict lappend registers $port [spare_centre $inst]
  }
}

# free area
# Set boxes must lie on rows, so clear of the macro halos, and clear of every placement blockage. Cell area is
# counted in 10 um bins from the global placement.
set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [expr {([$box yMin] - $row_base) / $pitch}] [list [$box xMin] [$box xMax]]
}
set blockage_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc spare_placeable {x1 y1 x2 y2 row_spans row_base pitch blockages} {
  foreach {px py} [list $x1 $y1 $x2 $y1 $x1 $y2 $x2 $y2 [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] {
    set key [expr {($py - $row_base) / $pitch}]
    set on_row 0
    foreach index [list $key [expr {$key - 1}]] {
      if {![dict exists $row_spans $index]} continue
      foreach span [dict get $row_spans $index] {
        if {$px >= [lindex $span 0] && $px <= [lindex $span 1]} {
          set on_row 1
        }
      }
    }
    if {!$on_row} {
      return 0
    }
  }
  foreach box $blockages {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  return 1
}

set bin [expr {10 * $dbu}]
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  lassign [spare_centre $inst] x y
  dict incr occupied "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[$master getWidth] * [$master getHeight] / $dbu}]
}
proc spare_area {occupied bin x y} {
  set area 0
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key "[expr {$x / $bin + $i}] [expr {$y / $bin + $j}]"
      if {[dict exists $occupied $key]} {
        incr area [dict get $occupied $key]
      }
    }
  }
  return $area
}

# Cells of a set start in rows 28 um wide around its centre. The box of that layout is what must be placeable.
set set_width [expr {28 * $dbu}]
set set_height [dict create]
foreach {kind cells} [list band $island_set gap $gap_set ring $ring_set] {
  set width 0
  foreach {role master_name count} $cells {
    incr width [expr {$count * [[$db findMaster $master_name] getWidth]}]
  }
  dict set set_height $kind [expr {(int(ceil(double($width) / $set_width)) + 1) * $pitch}]
}

# registers served by each island: those of its clocks to which it is the nearest island
set clocks_of [dict create band {clk_smp} gap {hclk clk_smp} ring {}]
set served [dict create]
foreach entry $sets {
  dict set served [lindex $entry 0] {}
}
dict for {clock points} $registers {
  foreach point $points {
    lassign $point px py
    set nearest {}
    set nearest_distance Inf
    foreach entry $sets {
      lassign $entry name kind x y
      if {$clock ni [dict get $clocks_of $kind]} continue
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    dict lappend served $nearest $point
  }
}

# candidates compare by their leading figures in turn
proc spare_better {a b} {
  foreach x [lrange $a 0 2] y [lrange $b 0 2] {
    if {$x != $y} {
      return [expr {$x < $y}]
    }
  }
  return 0
}

# set centres
# An island moves by up to 60 um to the least filled place from which every register it serves lies within
# 290 um, which leaves 10 um of the 300 um rule for the placement that follows. A ring set moves only along its
# macro's pin edge, by up to 20 um.
set reach [expr {290 * $dbu}]
set placed_sets {}
foreach entry $sets {
  lassign $entry name kind x y
  set x_steps [expr {$kind eq "ring" ? 2 : 6}]
  set y_steps [expr {$kind eq "ring" ? 0 : 6}]
  set height [dict get $set_height $kind]
  set best {}
  for {set dx -$x_steps} {$dx <= $x_steps} {incr dx} {
    for {set dy -$y_steps} {$dy <= $y_steps} {incr dy} {
      set nx [expr {$x + $dx * $bin}]
      set ny [expr {$y + $dy * $bin}]
      if {![spare_placeable [expr {$nx - $set_width / 2}] [expr {$ny - $height / 2}] [expr {$nx + $set_width / 2}] \
          [expr {$ny + $height / 2}] $row_spans $row_base $pitch $blockage_boxes]} continue
      set farthest 0
      foreach point [dict get $served $name] {
        set farthest [expr {max($farthest, abs([lindex $point 0] - $nx) + abs([lindex $point 1] - $ny))}]
      }
      set candidate [list [expr {$farthest <= $reach ? 0 : $farthest}] [spare_area $occupied $bin $nx $ny] \
        [expr {abs($dx) + abs($dy)}] $nx $ny $farthest]
      if {$best eq {} || [spare_better $candidate $best]} {
        set best $candidate
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 135 [format "no place on the rows for spare set %s near (%.1f, %.1f) um" $name \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  lassign $best - - - nx ny farthest
  lappend placed_sets [list $name $kind $nx $ny [llength [dict get $served $name]] $farthest]
}

# cells
proc spare_create {name cells x y width height} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set insts {}
  foreach {role master_name count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${name}_$role$index]
      if {$inst eq "NULL"} {
        utl::error FLW 136 "cannot create spare_${name}_$role$index"
      }
      lappend insts $inst
    }
  }
  set left [expr {$x - $width / 2}]
  set cx $left
  set cy [expr {$y - $height / 2}]
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$cx + $cell_width > $left + $width} {
      set cx $left
      incr cy $pitch
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx $cell_width
  }
  return $insts
}

# At most tie_fanout pins to a tie cell, placed on the first of its pins.
proc spare_tie {name pins master_name fanout} {
  set block [ord::get_db_block]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
    set tie_name spare_${name}_[string range $master_name 7 end][llength $ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $tie_name]
    set net [odb::dbNet_create $block ${tie_name}_net]
    [$tie getFirstOutput] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $fanout - 1}]] {
      $iterm connect $net
    }
    $tie setLocation {*}[[[lindex $pins $first] getInst] getLocation]
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }
  return $ties
}

set created {}
set untouchable {}
foreach entry $placed_sets {
  lassign $entry name kind x y
  set cells [dict get [list band $island_set gap $gap_set ring $ring_set] $kind]
  set insts [spare_create $name $cells $x $y $set_width [dict get $set_height $kind]]

  # clocks, scan enable and ties
  # Scan data stays on the flop's own output until the stitch, as for every other flop.
  set low {}
  set high {}
  set flop_index 0
  foreach inst $insts {
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      lappend untouchable $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low $iterm
        }
      }
      continue
    }
    if {$kind eq "ring"} {
      set clock_net [dict get $inverted_net $name]
    } elseif {$kind eq "gap" && $flop_index < $gap_hclk_flops} {
      set clock_net $clock_bus
    } else {
      set clock_net $clock_smp
    }
    incr flop_index
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SCE] connect $scan_enable
    set output [odb::dbNet_create $block [$inst getName]_scan_q]
    [$inst findITerm Q] connect $output
    [$inst findITerm SCD] connect $output
    lappend low [$inst findITerm D]
    lappend high [$inst findITerm RESET_B]
  }
  lappend insts {*}[spare_tie $name $low sg13g2_tielo $tie_fanout] {*}[spare_tie $name $high sg13g2_tiehi $tie_fanout]
  lappend created {*}$insts
}

# The logic cells are marked dont_touch, so that repair and buffer removal keep them although nothing loads
# them. global_connect skips dont_touch cells, so their supplies are joined first. The flops stay free, because
# the tree builder stops on a dont_touch sink (ODB-0370).
global_connect
set_dont_touch [get_cells [lmap inst $untouchable {$inst getName}]]

# positions and summary
set channel [open $::env(REPORTS_DIR)/spares.txt w]
puts $channel [format "%-10s %-14s %9s %9s %10s %14s" set clocks x_um y_um registers farthest_um]
foreach entry $placed_sets {
  lassign $entry name kind x y count farthest
  set clocks [expr {$kind eq "ring" ? "clk_smp_fall" : [join [dict get $clocks_of $kind] ,]}]
  puts $channel [format "%-10s %-14s %9.2f %9.2f %10d %14.1f" $name $clocks [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $count [expr {double($farthest) / $dbu}]]
}
close $channel

set by_master [dict create]
set area 0.0
foreach inst $created {
  set master [$inst getMaster]
  dict incr by_master [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set by_kind [dict create]
foreach entry $placed_sets {
  dict incr by_kind [lindex $entry 1]
}
puts [format "spares: %d band islands, %d gap islands and %d ring sets, %d cells of %.0f um2 (%s)" \
  [dict get $by_kind band] [dict get $by_kind gap] [dict get $by_kind ring] [llength $created] $area \
  [join [lmap {master count} [lsort -stride 2 $by_master] {string cat "$count $master"}] ", "]]
