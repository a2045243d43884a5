proc fail {message} {
  puts "eco changes                  FAIL  $message"
  exit 1
}

# fill, decap, tap and endcap cells are left out because the ECO refill replaces them
proc is_counted {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}
    && ![regexp {^sg13g2_(fill|decap)_|tap} [$master getName]]}]
}

proc position {x y orient} {
  return [format "(%.3f %.3f %s)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $orient]
}

proc read_cells {path} {
  if {![file isfile $path] || ![file readable $path]} { fail "cannot read $path" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    fail "$path is not a readable database ($message)"
  }
  set block [[$db getChip] getBlock]
  set cells [dict create]
  set skipped [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      dict set macros [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    if {[is_counted $master]} {
      lassign [$inst getLocation] x y
      dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    } else {
      dict incr skipped "[$master getType] [$master getName]"
    }
  }
  set result [dict create top [$block getName] dbu [$db getDbuPerMicron] \
    cells $cells skipped $skipped macros $macros]
  odb::dbDatabase_destroy $db
  return $result
}

foreach name {FROZEN_ODB ECO_ODB REPORT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    fail "$name is not set"
  }
}
set frozen [read_cells $env(FROZEN_ODB)]
set eco [read_cells $env(ECO_ODB)]

# inputs
if {[dict get $frozen top] ne "trg_top" || [dict get $eco top] ne "trg_top"} {
  fail "top is [dict get $frozen top] (frozen) and [dict get $eco top] (ECO), not trg_top"
}
if {[dict get $frozen dbu] != [dict get $eco dbu]} {
  fail "databases differ in units per micron"
}
set frozen_cells [dict get $frozen cells]
set eco_cells [dict get $eco cells]
set total [dict size $frozen_cells]
if {$total == 0} {
  fail "frozen database holds no standard cells"
}

# compare by name
set dbu [dict get $frozen dbu]
array set lines {added {} removed {} resized {} moved {}}
dict for {name cell} $frozen_cells {
  lassign $cell master x y orient
  if {![dict exists $eco_cells $name]} {
    lappend lines(removed) "$name $master [position $x $y $orient]"
    continue
  }
  lassign [dict get $eco_cells $name] new_master new_x new_y new_orient
  set move "[position $x $y $orient] -> [position $new_x $new_y $new_orient]"
  if {$new_master ne $master} {
    lappend lines(resized) "$name $master -> $new_master $move"
  } elseif {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend lines(moved) "$name $master $move"
  }
}
dict for {name cell} $eco_cells {
  if {![dict exists $frozen_cells $name]} {
    lassign $cell master x y orient
    lappend lines(added) "$name $master [position $x $y $orient]"
  }
}

# macros stay where the top level placed them
set macro_verdict PASS
set macro_count [dict size [dict get $frozen macros]]
if {[dict get $frozen macros] ne [dict get $eco macros]} {
  set macro_verdict FAIL
}
if {$macro_count == 0} {
  fail "frozen database holds no macro"
}

# figures
set changed [expr {[llength $lines(added)] + [llength $lines(removed)] + [llength $lines(resized)]}]
set with_moved [expr {$changed + [llength $lines(moved)]}]
set changed_percent [format %.2f [expr {100.0 * $changed / $total}]]
set moved_percent [format %.2f [expr {100.0 * $with_moved / $total}]]
set verdict [expr {10 * $changed < $total && 10 * $with_moved < $total ? "PASS" : "FAIL"}]
set summary "added [llength $lines(added)], removed [llength $lines(removed)],\
  resized [llength $lines(resized)], moved [llength $lines(moved)] of $total instances;\
  changed $changed_percent%, with moved $moved_percent%"

# report
file mkdir [file dirname $env(REPORT)]
set report [open $env(REPORT) w]
puts $report "frozen $env(FROZEN_ODB)\neco $env(ECO_ODB)\n"
puts $report "The count is $total standard cells of the frozen database. Instances are matched\
  by name. Macros, pads and cells of class CORE_SPACER, CORE_WELLTAP or ENDCAP, or named\
  sg13g2_fill_*, sg13g2_decap_* or *tap*, are left out of every figure, so fill added or\
  removed by the refill is not counted. A resized cell that also moved counts as resized only.\n"
foreach side {frozen eco} {
  dict for {master count} [dict get [set $side] skipped] {
    puts $report "left out ($side) $master $count"
  }
}
foreach kind {added removed resized moved} {
  puts $report "\n$kind [llength $lines($kind)]"
  foreach line [lsort $lines($kind)] {
    puts $report "  $line"
  }
}
puts $report "\neco changes $verdict $summary"
close $report

puts "eco changes                  $verdict  $summary"
puts "eco macros                   $macro_verdict  $macro_count macros [expr {$macro_verdict eq "PASS" ? "where" : "not all where"}] the frozen database has them"
exit [expr {$verdict ne "PASS" || $macro_verdict ne "PASS"}]
