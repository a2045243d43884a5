# global-route capacity and use of every gcell and layer, as the router saved them in the database
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "route use: no global-route grid in $::env(ODB_FILE)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
lappend xs [$die xMax]
lappend ys [$die yMax]
set channel [open $::env(OUT_FILE) w]

# outline and macros
set core [$block getCoreArea]
puts $channel [format "core %.2f %.2f %.2f %.2f" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $channel [format "macro %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# gcells
set rows 0
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    set x1 [expr {[lindex $xs $x] / double($dbu)}]
    set x2 [expr {[lindex $xs [expr {$x + 1}]] / double($dbu)}]
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
      puts $channel [format "gcell %s %.2f %.2f %.2f %.2f %g %g" $name $x1 \
        [expr {[lindex $ys $y] / double($dbu)}] $x2 [expr {[lindex $ys [expr {$y + 1}]] / double($dbu)}] \
        [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
      incr rows
    }
  }
}
close $channel
puts "route use: $rows gcell rows written to $::env(OUT_FILE)"
