set failures 0

proc result {item passed figure} {
  puts [format "%-28s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc info_line {item figure} {
  puts [format "%-28s INFO  %s" $item $figure]
}

# the first few offenders under a result line
proc detail {lines} {
  foreach line [lrange $lines 0 4] {
    puts "  $line"
  }
  if {[llength $lines] > 5} {
    puts "  and [expr {[llength $lines] - 5}] more"
  }
}

proc give_up {item figure} {
  result $item 0 $figure
  puts "check_spares: $::failures failed"
  exit 1
}

proc plain {name} {
  string map {\\ {}} $name
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# input pins and output ports on a net, antenna diodes aside
proc net_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc load_name {load} {
  if {[string match *dbBTerm $load]} {
    return [$load getName]
  }
  return "[plain [[$load getInst] getName]]/[[$load getMTerm] getName]"
}

# port, inversions, clock gates and cells passed from a clock net up to its source
proc clock_trace {net} {
  set inversions 0
  set gated 0
  set depth 0
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list undriven $inversions $gated $depth]
    }
    if {[string match *dbBTerm $driver]} {
      return [list [$driver getName] $inversions $gated $depth]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set pin A
      }
      sg13g2_inv_* {
        set pin A
        incr inversions
      }
      sg13g2_slgcp_* {
        set pin CLK
        set gated 1
      }
      default {
        return [list $master $inversions $gated $depth]
      }
    }
    incr depth
    set net [[$inst findITerm $pin] getNet]
  }
  return [list open $inversions $gated $depth]
}

# scan inputs and scan_out ports reached from a net over buffers and inverters, and every other load
proc scan_loads {net} {
  set scan {}
  set other {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [net_loads $net] {
      if {[string match *dbBTerm $load]} {
        if {[string match scan_out* [$load getName]]} {
          lappend scan $load
        } else {
          lappend other $load
        }
        continue
      }
      set inst [$load getInst]
      if {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan $load
      } else {
        lappend other $load
      }
    }
  }
  return [list $scan $other]
}

# a load that only continues a scan chain
proc scan_only {load} {
  if {[string match *dbBTerm $load]} {
    return [string match scan_out* [$load getName]]
  }
  if {[[$load getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$load getInst]
  if {![regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]] || [[$inst getFirstOutput] getNet] eq "NULL"} {
    return 0
  }
  lassign [scan_loads [[$inst getFirstOutput] getNet]] scan other
  return [expr {[llength $scan] > 0 && [llength $other] == 0}]
}

# inputs
foreach name {ODB_FILE SDC_FILE CHAINS_FILE BANNED_FILE REPORT FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "spare inputs" "$name is not set"
  }
}

# level settings, with the released levels' values by default
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set sram [setting SPARE_SRAM RM_IHPSG13_1P_512x32_c2_bm_bist]
set corner_islands [setting SPARE_CORNER_ISLANDS 1]
set gap_clocks [setting SPARE_GAP_CLOCKS hclk]
set clock_leaves [setting SPARE_CLOCK_LEAVES 1]

set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib]
foreach file [concat $libraries [list $::env(ODB_FILE)] $::env(SDC_FILE) [list $::env(CHAINS_FILE) $::env(BANNED_FILE)]] {
  if {![file readable $file]} {
    give_up "spare inputs" "cannot read $file"
  }
}
foreach file $libraries {
  read_liberty $file
}
if {[catch {read_db $::env(ODB_FILE)} message] || [ord::get_db_block] eq "NULL"} {
  give_up "spare inputs" "cannot read $::env(ODB_FILE): $message"
}
foreach file $::env(SDC_FILE) {
  if {[catch {read_sdc $file} message]} {
    give_up "spare inputs" "cannot read $file: $message"
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(BANNED_FILE)]
set banned [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel

# spare sets and islands
# Each set names the clock and edge of its flops, in equal groups by index where it has more than one. With
# clock leaves, every set hangs its flops on a leaf buffer of its own. Without them, the tree builder clocks the
# spare flops like any other.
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
set ring_set {
  flop sg13g2_sdfrbpq_2 2
  mux sg13g2_mux2_2 2
}
set gap_set $island_set
lset gap_set 2 [expr {4 * [llength $gap_clocks]}]
if {$clock_leaves} {
  foreach name {island_set gap_set} {
    lappend $name clock sg13g2_buf_4 1
  }
  lappend ring_set clock sg13g2_inv_2 1
}
set logic_kinds {mux nand nor aoi oai xor xnor inv buf}
set kinds {flop mux nand nor aoi oai xor xnor inv buf clock feed enable tielo tiehi}

set islands [dict create]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 7} {incr column} {
    dict set islands band$column$row [list $island_set {{clk_smp rise}}]
  }
}
if {$corner_islands} {
  foreach corner {sw nw se ne} {
    dict set islands corner_$corner [list $island_set {{clk_smp rise}}]
  }
}
foreach side {west east} {
  dict set islands gap_$side [list $gap_set [lmap clock $gap_clocks {list $clock rise}]]
}
for {set ring 0} {$ring < 8} {incr ring} {
  dict set islands ring$ring [list $ring_set {{clk_smp fall}}]
}

# spare cells by island and kind
set cells_of [dict create]
set kind_of [dict create]
set unknown {}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr spare_count
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![regexp {^spare_(.+)_([a-z]+)(\d*)$} $name -> island kind index] || ![dict exists $islands $island]
      || $kind ni $kinds || (($kind in {clock feed enable}) != ($index eq ""))} {
    lappend unknown $name
    continue
  }
  dict lappend cells_of $island $inst
  dict set kind_of $name $kind
}

# used spares from the change table
set used_file [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : ""}]
set used_tag [file tail $used_file]
set used [dict create]
set table_pins [dict create]
set table_cell [dict create]
set role_of [dict create]
if {$used_file ne ""} {
  if {![file readable $used_file]} {
    give_up "spare used" "cannot read $used_file"
  }
  set channel [open $used_file]
  set header ""
  set unparsed {}
  set repeated {}
  while {[gets $channel row] >= 0} {
    if {[string trim $row] eq "" || [string index $row 0] eq "#"} continue
    set fields [split $row "\t"]
    if {$header eq ""} {
      set header $row
      continue
    }
    if {[llength $fields] != 5 || "" in $fields} {
      lappend unparsed $row
      continue
    }
    lassign $fields instance cell role pin net
    if {[dict exists $table_pins $instance $pin]} {
      lappend repeated "$instance/$pin"
    }
    dict set table_pins $instance $pin $net
    if {[dict exists $table_cell $instance] && [dict get $table_cell $instance] ne $cell} {
      lappend repeated "$instance as [dict get $table_cell $instance] and $cell"
    }
    dict set table_cell $instance $cell
    if {![dict exists $role_of $instance] || $role ni [dict get $role_of $instance]} {
      dict lappend role_of $instance $role
    }
    if {[string match spare_* $instance]} {
      dict set used $instance [expr {[regexp {^spare_(.+)_[a-z]+\d*$} $instance -> island] ? $island : "unknown"}]
    }
  }
  close $channel
  if {$header ne "instance\tcell\trole\tpin\tnet"} {
    give_up "spare used" "$used_file has no header instance, cell, role, pin, net"
  }
  if {[llength $unparsed] > 0} {
    give_up "spare used" "[llength $unparsed] rows of $used_file not parsed, first [lindex $unparsed 0]"
  }
  if {[llength $repeated] > 0} {
    give_up "spare used" "$used_file gives [lindex $repeated 0] twice"
  }
  if {[dict size $used] == 0} {
    give_up "spare used" "$used_file lists no spare cell"
  }
}
set unlisted [expr {$used_file eq "" ? "" : " (not in $used_tag)"}]

# clock and edge of every register, as timing sees them
set clock_of [dict create]
foreach clock {clk_smp hclk} {
  foreach edge {rise fall} {
    foreach register [all_registers -${edge}_clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $register]
      if {![[$inst getMaster] isBlock]} {
        dict lappend clock_of [$inst getName] "$clock $edge"
      }
    }
  }
}

# The netlist gives a second reading of the edge: each CLK net is traced up to its port over buffers, inverters
# and clock gates, and the inverters are counted. A register on which the two readings differ fails.
set traced [dict create]
set disagree {}
set registers 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
  incr registers
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    set reading "open"
  } else {
    if {![dict exists $traced $net]} {
      lassign [clock_trace $net] source inversions
      dict set traced $net "$source [expr {$inversions % 2 ? "fall" : "rise"}]"
    }
    set reading [dict get $traced $net]
  }
  set timing [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "unclocked"}]
  if {[llength $timing] != 1 || [lindex $timing 0] ne $reading} {
    lappend disagree "[plain [$inst getName]]: timing [join $timing {, }], netlist $reading"
  }
}
result "spare register clocks" [expr {$registers > 0 && [llength $disagree] == 0}] \
  "$registers scan flops, [llength $disagree] where timing and the netlist differ on clock or edge"
detail $disagree

# island centres, without the feeds, and the clock and edge of each island's unused flops
set centre_of [dict create]
set flop_clocks [dict create]
dict for {island cells} $cells_of {
  set own [lmap inst $cells {expr {[dict get $kind_of [$inst getName]] eq "feed" ? [continue] : $inst}}]
  dict set flop_clocks $island {}
  if {[llength $own] == 0} continue
  set xs [lmap inst $own {lindex [centre $inst] 0}]
  set ys [lmap inst $own {lindex [centre $inst] 1}]
  dict set centre_of $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach inst $cells {
    if {[dict get $kind_of [$inst getName]] ne "flop" || ![dict exists $clock_of [$inst getName]]
        || [dict exists $used [$inst getName]]} continue
    foreach clock [dict get $clock_of [$inst getName]] {
      if {$clock ni [dict get $flop_clocks $island]} {
        dict lappend flop_clocks $island $clock
      }
    }
  }
}

# coverage by clock and edge
set coverage_limit [expr {300 * $dbu}]
set worst [dict create]
set uncovered [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![dict exists $clock_of $name]} continue
  lassign [centre $inst] x y
  foreach clock [dict get $clock_of $name] {
    set nearest NULL
    set nearest_distance Inf
    dict for {island clocks} $flop_clocks {
      if {$clock ni $clocks} continue
      lassign [dict get $centre_of $island] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $nearest_distance} {
        set nearest $island
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $coverage_limit} {
      dict lappend uncovered $clock [list $nearest_distance \
        [format "%s %.1f um from %s" [plain $name] [um $nearest_distance] $nearest]]
    }
    if {![dict exists $worst $clock] || $nearest_distance > [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $nearest_distance $name $nearest]
    }
  }
}
foreach clock {{clk_smp rise} {hclk rise}} {
  set item "spare coverage [join $clock { }]"
  if {![dict exists $worst $clock]} {
    result $item 0 "no register of $clock"
    continue
  }
  lassign [dict get $worst $clock] distance name island
  set misses [expr {[dict exists $uncovered $clock] ? [dict get $uncovered $clock] : {}}]
  set misses [lmap miss [lsort -real -decreasing -index 0 $misses] {lindex $miss 1}]
  if {$island eq "NULL"} {
    result $item 0 "no island has $clock spare flops"
    continue
  }
  result $item [expr {[llength $misses] == 0}] [format "worst %.1f um, %s to %s (limit 300), %d over the limit%s" \
    [um $distance] [plain $name] $island [llength $misses] [expr {$used_file eq "" ? "" : ", unused flops only"}]]
  detail $misses
}
dict for {clock found} $worst {
  if {$clock in {{clk_smp rise} {hclk rise} {clk_smp fall}}} continue
  result "spare coverage [join $clock { }]" 0 "registers of $clock, for which no spare set is planned"
}

# ring sets at their macro's pin edge
# A set's centre must lie outside its macro, on the side of the macro's signal pins, and within 60 um of their
# centre. One set serves the whole 410 um pin row, so the bound keeps every pin within about 265 um of it.
set ring_limit [expr {60 * $dbu}]
set ring_lines {}
set ring_worst 0
set ring_worst_name ""
set placed_rings 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_ring\\?\[(\d+)\\?\]} [$inst getName] -> ring]} {
    lappend ring_lines "macro [plain [$inst getName]] belongs to no ring"
    continue
  }
  if {![dict exists $centre_of ring$ring]} {
    lappend ring_lines "ring$ring has no spare cells"
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    lappend ring_lines "macro of ring $ring has no connected signal pin"
    continue
  }
  set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set side [lindex [lsort -integer -index 1 [list \
    [list south [expr {abs($pin_y - [$box yMin])}]] [list north [expr {abs([$box yMax] - $pin_y)}]] \
    [list west [expr {abs($pin_x - [$box xMin])}]] [list east [expr {abs([$box xMax] - $pin_x)}]]]] 0 0]
  lassign [dict get $centre_of ring$ring] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  switch $side {
    south { set outside [expr {$y < [$box yMin]}] }
    north { set outside [expr {$y > [$box yMax]}] }
    west { set outside [expr {$x < [$box xMin]}] }
    east { set outside [expr {$x > [$box xMax]}] }
  }
  set inside {}
  foreach cell [dict get $cells_of ring$ring] {
    if {[dict get $kind_of [$cell getName]] eq "feed"} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax]
        && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
      lappend inside [$cell getName]
    }
  }
  if {$distance > $ring_limit || !$outside || [llength $inside] > 0} {
    lappend ring_lines [format "ring%d %.1f um (x %+.1f, y %+.1f) from the %s pin-edge centre of its macro%s%s" \
      $ring [um $distance] [um [expr {$x - $pin_x}]] [um [expr {$y - $pin_y}]] $side \
      [expr {$outside ? "" : ", on the wrong side"}] \
      [expr {[llength $inside] ? ", [llength $inside] cells over the macro" : ""}]]
  } else {
    incr placed_rings
  }
  if {$distance > $ring_worst} {
    set ring_worst $distance
    set ring_worst_name ring$ring
  }
}
set fall_figure ""
if {[dict exists $worst {clk_smp fall}]} {
  lassign [dict get $worst {clk_smp fall}] distance name island
  set fall_figure [format ", falling-edge registers at most %.1f um from a set (%s)" [um $distance] [plain $name]]
}
result "spare ring sets" [expr {$placed_rings == 8 && [llength $ring_lines] == 0}] \
  [format "%d of 8 at the pin edge, worst %s %.1f um (limit 60)%s" $placed_rings $ring_worst_name [um $ring_worst] \
  $fall_figure]
detail $ring_lines

# inputs tied
set untied {}
set tie_nets [dict create]
set tied_pins 0
dict for {island cells} $cells_of {
  foreach inst $cells {
    set kind [dict get $kind_of [$inst getName]]
    if {$kind in {clock feed enable tielo tiehi}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {($kind eq "flop" && $pin in {CLK SCD SCE}) || [dict exists $table_pins [$inst getName] $pin]} continue
      set wanted [expr {$pin eq "RESET_B" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
      if {$driver eq "NULL"} {
        lappend untied "[$inst getName]/$pin open or undriven$unlisted"
      } elseif {[string match *dbBTerm $driver] || [[[$driver getInst] getMaster] getName] ne $wanted} {
        lappend untied "[$inst getName]/$pin on [plain [$net getName]], not on a $wanted$unlisted"
      } else {
        dict set tie_nets $net [llength [net_loads $net]]
        incr tied_pins
      }
    }
  }
}
set crowded {}
set largest 0
dict for {net count} $tie_nets {
  set largest [expr {max($largest, $count)}]
  if {$count > 8} {
    lappend crowded "[plain [$net getName]] has $count pins"
  }
}
result "spare inputs tied" [expr {$tied_pins > 0 && [llength $untied] == 0 && [llength $crowded] == 0}] \
  "$tied_pins pins tied on [dict size $tie_nets] tie nets, largest $largest pins (limit 8), untied [llength $untied]"
detail [concat $untied $crowded]

# outputs unloaded
# Ties and the clock, feed and enable buffers may drive cells of their own island only. An enable buffer may also
# feed the enable buffer of another island, because both are part of the scan_en tree. Used spares are checked
# against the change table below.
set loaded {}
set unused_ties {}
dict for {island cells} $cells_of {
  foreach inst $cells {
    set kind [dict get $kind_of [$inst getName]]
    if {[dict exists $used [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      set loads [expr {$net eq "NULL" ? {} : [net_loads $net]}]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$kind in $logic_kinds} {
        if {[llength $loads] > 0} {
          lappend loaded "$pin drives [llength $loads] pins, first [load_name [lindex $loads 0]]$unlisted"
        }
      } elseif {$kind eq "flop"} {
        if {$net eq "NULL"} {
          lappend loaded "$pin unconnected, so the chain is cut"
          continue
        }
        lassign [scan_loads $net] scan other
        if {[llength $other] > 0} {
          lappend loaded "$pin drives [load_name [lindex $other 0]] and [expr {[llength $other] - 1}] more$unlisted"
        } elseif {[llength $scan] != 1} {
          lappend loaded "$pin reaches [llength $scan] scan inputs"
        }
      } else {
        set foreign [lmap load $loads {
          if {![string match *dbBTerm $load] && ([string match spare_${island}_* [[$load getInst] getName]]
              || ($kind eq "enable" && [string match spare_*_enable [[$load getInst] getName]]))} continue
          load_name $load
        }]
        if {[llength $foreign] > 0} {
          lappend loaded "$pin drives [llength $foreign] pins outside $island, first [lindex $foreign 0]"
        }
        if {$kind in {tielo tiehi} && [llength $loads] == 0} {
          lappend unused_ties [$inst getName]
        }
      }
    }
  }
}
result "spare outputs unloaded" [expr {[llength $loaded] == 0}] \
  "loaded outside scan [llength $loaded], tie cells without a load [llength $unused_ties]"
detail $loaded

# used spares against the change table
# Every listed pin must be on its listed net. A net that a used spare drives may reach listed pins on that net
# and, from a spare flop, the scan chain, but nothing else.
if {$used_file ne ""} {
  set listed_inst [dict create]
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[dict exists $table_pins $name]} {
      dict set listed_inst $name $inst
    }
  }
  set wrong {}
  set matched 0
  set listed 0
  dict for {name pins} $table_pins {
    incr listed [dict size $pins]
    if {![dict exists $listed_inst $name]} {
      lappend wrong "$name is not in the database"
      continue
    }
    set inst [dict get $listed_inst $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $table_cell $name]} {
      lappend wrong "$name is a $master, the table says [dict get $table_cell $name]"
    }
    if {[dict exists $used $name] && (![dict exists $kind_of $name]
        || [dict get $kind_of $name] ni [concat flop $logic_kinds])} {
      lappend wrong "$name is no spare flop or logic cell"
    }
    dict for {pin net} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        lappend wrong "$name has no pin $pin"
        continue
      }
      set actual [expr {[$iterm getNet] eq "NULL" ? "nothing" : [plain [[$iterm getNet] getName]]}]
      if {$actual ne $net} {
        lappend wrong "$name/$pin on $actual, the table says $net"
      } else {
        incr matched
      }
    }
  }

  set off_table {}
  dict for {name island} $used {
    if {![dict exists $listed_inst $name] || ![dict exists $kind_of $name]} continue
    set inst [dict get $listed_inst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      foreach load [net_loads $net] {
        if {![string match *dbBTerm $load]} {
          set key [list [plain [[$load getInst] getName]] [[$load getMTerm] getName]]
          if {[dict exists $table_pins {*}$key] && [dict get $table_pins {*}$key] eq [plain [$net getName]]} continue
        }
        if {[dict get $kind_of $name] eq "flop" && [scan_only $load]} continue
        lappend off_table "$name/[[$iterm getMTerm] getName] drives [load_name $load], which $used_tag does not list"
      }
    }
  }
  result "spare used" [expr {[llength $wrong] == 0 && [llength $off_table] == 0}] \
    "[dict size $used] spares and [expr {[dict size $table_pins] - [dict size $used]}] other cells in $used_tag,\
    $matched of $listed pins on the nets listed, loads off the table [llength $off_table]"
  detail [concat $wrong $off_table]

  set by_role [dict create]
  dict for {name island} $used {
    dict lappend by_role [join [dict get $role_of $name] {; }] $name
  }
  set used_islands [lsort -unique [dict values $used]]
  info_line "spare used by role" "[dict size $used] spares in [llength $used_islands] islands\
    ([join $used_islands {, }]), every other spare checked as unused"
  dict for {role names} $by_role {
    puts "  $role: [join $names {, }]"
  }
}

# scan chains from the ports
set chain_of [dict create]
set order_of [dict create]
set chain_problems {}
for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_problems "chain $chain: scan_in\[$chain\] not connected"
    continue
  }
  set net [$scan_in getNet]
  set order {}
  while {1} {
    lassign [scan_loads $net] scan
    if {[llength $scan] != 1} {
      lappend chain_problems "chain $chain: [llength $scan] scan loads after [llength $order] flops"
      break
    }
    set load [lindex $scan 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$chain\]"} {
        lappend chain_problems "chain $chain: ends on [$load getName]"
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $chain_of [$inst getName]]} {
      lappend chain_problems "chain $chain: [plain [$inst getName]] already on chain [dict get $chain_of [$inst getName]]"
      break
    }
    dict set chain_of [$inst getName] $chain
    lappend order [plain [$inst getName]]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_problems "chain $chain: Q of [plain [$inst getName]] unconnected"
      break
    }
  }
  dict set order_of $chain $order
}

# spare flops on the chain of their clock and edge
set wanted_chains [dict create {hclk rise} {0} {clk_smp fall} {1} {clk_smp rise} {2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set misplaced {}
set per_chain [dict create]
set spare_flops 0
dict for {island cells} $cells_of {
  foreach inst $cells {
    if {[dict get $kind_of [$inst getName]] ne "flop"} continue
    incr spare_flops
    set name [$inst getName]
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "unclocked"}]
    if {![dict exists $chain_of $name]} {
      lappend misplaced "$name ([join $clock {, }]) on no chain"
    } elseif {[llength $clock] != 1 || ![dict exists $wanted_chains [lindex $clock 0]]
        || [dict get $chain_of $name] ni [dict get $wanted_chains [lindex $clock 0]]} {
      lappend misplaced "$name ([join $clock {, }]) on chain [dict get $chain_of $name]"
    } else {
      dict incr per_chain [dict get $chain_of $name]
    }
  }
}
set spread [lmap chain [lsort -integer [dict keys $per_chain]] {string cat "$chain:" [dict get $per_chain $chain]}]
result "spare scan chains" [expr {$spare_flops > 0 && [llength $misplaced] == 0 && [llength $chain_problems] == 0}] \
  "[expr {$spare_flops - [llength $misplaced]}] of $spare_flops spare flops on a chain of their clock and edge,\
  [llength $chain_problems] chains broken (by chain [join $spread { }])"
detail [concat $chain_problems $misplaced]

# scan enable from scan_en over buffers
set enable_port [$block findBTerm scan_en]
set loose {}
dict for {island cells} $cells_of {
  foreach inst $cells {
    if {[dict get $kind_of [$inst getName]] ne "flop"} continue
    set net [[$inst findITerm SCE] getNet]
    set source NULL
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [string match *dbBTerm $driver]
          || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set source $driver
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$enable_port eq "NULL" || $source ne $enable_port} {
      set from [expr {$source eq "NULL" ? "nothing" : [load_name $source]}]
      lappend loose "[$inst getName]/SCE from $from"
    }
  }
}
result "spare scan enable" [expr {$spare_flops > 0 && [llength $loose] == 0}] \
  "[expr {$spare_flops - [llength $loose]}] of $spare_flops SCE pins on the scan_en tree"
detail $loose

# the chain file against the database
set channel [open $::env(CHAINS_FILE)]
set header [gets $channel]
set file_order [dict create]
set unparsed {}
while {[gets $channel row] >= 0} {
  set fields [split $row "\t"]
  if {[llength $fields] != 5 || ![string is integer -strict [lindex $fields 0]]} {
    lappend unparsed $row
    continue
  }
  dict lappend file_order [lindex $fields 0] [lindex $fields 4]
}
close $channel
set differ {}
if {$header ne "chain\tposition\tclock\tedge\tinstance"} {
  lappend differ "unexpected header"
}
if {[llength $unparsed] > 0} {
  lappend differ "[llength $unparsed] rows not parsed, first [lindex $unparsed 0]"
}
for {set chain 0} {$chain < 16} {incr chain} {
  set traced_order [expr {[dict exists $order_of $chain] ? [dict get $order_of $chain] : {}}]
  set listed [expr {[dict exists $file_order $chain] ? [dict get $file_order $chain] : {}}]
  if {$traced_order eq $listed} continue
  set index 0
  while {[lindex $traced_order $index] eq [lindex $listed $index]} {
    incr index
  }
  lappend differ "chain $chain at position $index: database [lindex $traced_order $index], file [lindex $listed $index]"
}
result "spare chain file" [expr {[llength $differ] == 0}] \
  "[file tail $::env(CHAINS_FILE)] against the chains traced from the scan ports, differences [llength $differ]"
detail $differ

# spare clocks
set clock_problems {}
if {$clock_leaves} {
  # The parent checked is the net above the clock buffer, or above its feed where the island has one.
  set worst_fanout 0
  set fed 0
  dict for {island entry} $islands {
    lassign $entry set wanted_clocks
    set wanted_clock [lindex $wanted_clocks 0]
    set leaf [$block findInst spare_${island}_clock]
    set net [$block findNet spare_${island}_clock_net]
    if {$leaf eq "NULL" || $net eq "NULL"} {
      lappend clock_problems "$island: no clock buffer or clock net"
      continue
    }
    if {[net_driver $net] ne [$leaf getFirstOutput]} {
      lappend clock_problems "$island: spare_${island}_clock_net not driven by its clock buffer"
    }
    set flops [lmap inst [dict get $cells_of $island] {
      expr {[dict get $kind_of [$inst getName]] eq "flop" ? $inst : [continue]}
    }]
    foreach flop $flops {
      if {[[$flop findITerm CLK] getNet] ne $net} {
        lappend clock_problems "[$flop getName]/CLK not on spare_${island}_clock_net"
      }
      set clock [expr {[dict exists $clock_of [$flop getName]] ? [dict get $clock_of [$flop getName]] : "unclocked"}]
      if {$clock ne [list $wanted_clock]} {
        lappend clock_problems "[$flop getName] clocked by [join $clock {, }], not $wanted_clock"
      }
    }
    if {[llength [net_loads $net]] != [llength $flops]} {
      lappend clock_problems "$island: [llength [net_loads $net]] loads on the clock net, [llength $flops] flops"
    }
    set parents [list [[$leaf findITerm A] getNet]]
    set feed [$block findInst spare_${island}_feed]
    if {$feed ne "NULL"} {
      incr fed
      if {[lindex $parents 0] ne [[$feed getFirstOutput] getNet]} {
        lappend clock_problems "$island: the feed does not drive the clock buffer"
      }
      lappend parents [[$feed findITerm A] getNet]
    }
    foreach parent $parents {
      if {$parent eq "NULL"} {
        lappend clock_problems "$island: clock buffer or feed input open"
        continue
      }
      set parent_name [plain [$parent getName]]
      set fanout [llength [net_loads $parent]]
      set worst_fanout [expr {max($worst_fanout, $fanout)}]
      if {[string match clk_smp_tap* $parent_name] || [string match clk_smp_trunk* $parent_name]
          || [$parent getNonDefaultRule] ne "NULL"} {
        lappend clock_problems "$island: on $parent_name, a tap, trunk or non-default-rule net"
      }
      if {$fanout > 8} {
        lappend clock_problems "$island: $parent_name has fanout $fanout"
      }
      lassign [clock_trace $parent] source inversions gated
      if {$source ne [lindex $wanted_clock 0] || $gated} {
        lappend clock_problems "$island: $parent_name comes from $source[expr {$gated ? " through a clock gate" : ""}]"
      }
    }
  }
} else {
  # Without leaves of their own, every spare flop must hang in the tree as deep as the ungated registers of its
  # clock and edge, which are all on the port net before the tree is built. A spare left on a port net or on a
  # stub of its own falls outside their range.
  set depth_range [dict create]
  set traced_depth [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match spare_* [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
        || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} continue
    set net [$clock_pin getNet]
    if {![dict exists $traced_depth $net]} {
      dict set traced_depth $net [clock_trace $net]
    }
    lassign [dict get $traced_depth $net] source inversions gated depth
    if {$gated} continue
    set key "$source [expr {$inversions % 2 ? "fall" : "rise"}]"
    if {[dict exists $depth_range $key]} {
      lassign [dict get $depth_range $key] low high
      dict set depth_range $key [list [expr {min($low, $depth)}] [expr {max($high, $depth)}]]
    } else {
      dict set depth_range $key [list $depth $depth]
    }
  }

  set tree_flops 0
  set spare_low Inf
  set spare_high -Inf
  dict for {island entry} $islands {
    lassign $entry set wanted_clocks
    foreach {kind master_name count} $set {
      if {$kind eq "flop"} {
        set flop_count $count
      }
    }
    set group [expr {max(1, $flop_count / [llength $wanted_clocks])}]
    set cells [expr {[dict exists $cells_of $island] ? [dict get $cells_of $island] : {}}]
    foreach inst $cells {
      if {[dict get $kind_of [$inst getName]] ne "flop"} continue
      regexp {(\d+)$} [$inst getName] -> index
      set wanted [lindex $wanted_clocks [expr {min($index / $group, [llength $wanted_clocks] - 1)}]]
      set clock [expr {[dict exists $clock_of [$inst getName]] ? [dict get $clock_of [$inst getName]] : "unclocked"}]
      if {$clock ne [list $wanted]} {
        lappend clock_problems "[$inst getName] clocked by [join $clock {, }], not $wanted"
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      lassign [clock_trace $net] source inversions gated depth
      if {"$source [expr {$inversions % 2 ? "fall" : "rise"}]" ne $wanted || $gated} {
        lappend clock_problems "[$inst getName]: [plain [$net getName]] comes from $source with $inversions\
          inversions[expr {$gated ? " through a clock gate" : ""}]"
        continue
      }
      lassign [expr {[dict exists $depth_range $wanted] ? [dict get $depth_range $wanted] : {Inf -Inf}}] low high
      if {$depth < $low || $depth > $high} {
        lappend clock_problems "[$inst getName]: $depth cells below $source, the ungated registers of $wanted\
          $low to $high"
        continue
      }
      incr tree_flops
      set spare_low [expr {min($spare_low, $depth)}]
      set spare_high [expr {max($spare_high, $depth)}]
    }
  }
}
dict for {island cells} $cells_of {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[string match clk_smp_t* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
        lappend clock_problems "[$inst getName]/[[$iterm getMTerm] getName] on [plain [$net getName]]"
      }
    }
  }
}
if {$clock_leaves} {
  result "spare clock leaves" [expr {[llength $clock_problems] == 0}] \
    "[dict size $islands] sets, $fed fed from afar, largest parent fanout $worst_fanout (limit 8),\
    faults [llength $clock_problems]"
} else {
  result "spare clock nets" [expr {$tree_flops > 0 && [llength $clock_problems] == 0}] \
    "$tree_flops spare flops ungated at $spare_low to $spare_high cells below their clock port, as deep as the\
    other ungated registers of their clock and edge, faults [llength $clock_problems]"
}
detail $clock_problems

# count by type and island
# A feed serves only a clock leaf of the set's own.
set count_problems [lmap name $unknown {string cat "$name is no known spare"}]
set optional_kinds [expr {$clock_leaves ? {feed enable tielo tiehi} : {enable tielo tiehi}}]
set rows {}
set totals [dict create]
dict for {island entry} $islands {
  lassign $entry set
  set set_kinds [lmap {kind master_name count} $set {set kind}]
  set counts [dict create]
  set area 0.0
  foreach kind $kinds {
    dict set counts $kind 0
  }
  set cells [expr {[dict exists $cells_of $island] ? [dict get $cells_of $island] : {}}]
  if {[llength $cells] == 0} {
    lappend count_problems "$island has no cells"
  }
  foreach inst $cells {
    set kind [dict get $kind_of [$inst getName]]
    set master [$inst getMaster]
    dict incr counts $kind
    dict incr totals $kind
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] in $banned} {
      lappend count_problems "[$inst getName] is a banned [$master getName]"
    }
    if {$kind in {tielo tiehi} && [$master getName] ne "sg13g2_$kind"} {
      lappend count_problems "[$inst getName] is a [$master getName]"
    }
    if {$kind eq "enable" && [$master getName] ne "sg13g2_buf_2"} {
      lappend count_problems "[$inst getName] is a [$master getName]"
    }
    if {$kind eq "feed" && ![regexp {^sg13g2_buf_} [$master getName]]} {
      lappend count_problems "[$inst getName] is a [$master getName]"
    }
  }
  foreach {kind master_name count} $set {
    if {[dict get $counts $kind] != $count} {
      lappend count_problems "$island has [dict get $counts $kind] $kind, $count expected"
    }
    foreach inst $cells {
      if {[dict get $kind_of [$inst getName]] eq $kind && [[$inst getMaster] getName] ne $master_name} {
        lappend count_problems "[$inst getName] is a [[$inst getMaster] getName], not a $master_name"
      }
    }
  }
  foreach kind $kinds {
    if {$kind ni $set_kinds && $kind ni $optional_kinds && [dict get $counts $kind] > 0} {
      lappend count_problems "$island has [dict get $counts $kind] $kind, none expected"
    }
  }
  foreach kind {feed enable} {
    if {[dict get $counts $kind] > 1} {
      lappend count_problems "$island has [dict get $counts $kind] $kind"
    }
  }
  lappend rows [list $island {*}[lmap kind $kinds {dict get $counts $kind}] [llength $cells] $area]
}

set standard_count 0
set standard_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr standard_count
  set standard_area [expr {$standard_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set island_count [llength [lsearch -all -not -glob [dict keys $islands] ring*]]
result "spare count" [expr {[llength $count_problems] == 0}] \
  "$island_count islands and 8 ring sets against the set, differences [llength $count_problems],\
  table in [file tail $::env(REPORT)]"
detail $count_problems
info_line "spare cells" [format "%d cells named spare_*, %.0f um2, %.1f%% of the cells and %.1f%% of the cell area" \
  $spare_count $spare_area [expr {100.0 * $spare_count / max(1, $standard_count)}] \
  [expr {100.0 * $spare_area / max(1.0, $standard_area)}]]

file mkdir [file dirname $::env(REPORT)]
set channel [open $::env(REPORT) w]
puts $channel "spare cells of $::env(ODB_FILE)\n"
set heading [format "%-10s" island]
foreach kind $kinds {
  append heading [format " %6s" $kind]
}
puts $channel "$heading  cells     um2"
foreach row $rows {
  set line [format "%-10s" [lindex $row 0]]
  foreach count [lrange $row 1 end-2] {
    append line [format " %6d" $count]
  }
  puts $channel [format "%s  %5d %7.1f" $line [lindex $row end-1] [lindex $row end]]
}
set line [format "%-10s" total]
foreach kind $kinds {
  append line [format " %6d" [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}]]
}
puts $channel [format "%s  %5d %7.1f" $line $spare_count $spare_area]
puts $channel [format "\n%d cells named spare_*, %.0f um2, in %d islands and 8 ring sets, %d differences from the set" \
  $spare_count $spare_area $island_count [llength $count_problems]]
if {$used_file ne ""} {
  puts $channel "\nused spares in $used_file\n"
  puts $channel [format "%-10s %-22s %-18s %s" island instance cell role]
  dict for {name island} $used {
    puts $channel [format "%-10s %-22s %-18s %s" $island $name [dict get $table_cell $name] \
      [join [dict get $role_of $name] {; }]]
  }
  puts $channel "\n[dict size $used] of $spare_count cells named spare_* used"
}
close $channel

puts "check_spares: $failures failed"
exit [expr {$failures > 0}]
