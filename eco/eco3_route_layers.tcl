source $::env(TRG_FLOW)/route_layers.tcl

# no signal over the macros
# Metal5 is the only free layer above a macro, and its straps cross the macro rows, so a net routed across a macro
# has to jog between them, and the detailed router leaves shorts to the supply there. No net of the start database
# crosses a macro. Metal4 is left open, because the macros' pin connections use it inside their outline. The
# obstructions exist only while the route runs; eco/eco3_unblock.tcl removes them.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create [ord::get_db_block] $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
