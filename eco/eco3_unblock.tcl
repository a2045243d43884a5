source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_eco_route.odb
set block [ord::get_db_block]

# route obstructions over the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal5"
      && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $macros} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $macros] || [llength [$block getObstructions]] > 0} {
  utl::error FLW 969 "$removed route obstructions removed for [llength $macros] macros,\
    [llength [$block getObstructions]] obstructions left"
}
puts "eco3 route: $removed route obstructions over the macros removed"
write_db $::env(RESULTS_DIR)/5_eco_route.odb
