foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC VIEWS_LIBRARY VIEWS_MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "timing model   FAIL  $name is not set"
    exit 1
  }
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name trg_top $::env(VIEWS_MODEL)

# Metal1 to TopMetal1 are covered whole, so that no top-level wire runs over the block, whose parasitics were
# extracted without any. TopMetal2 stays free.
if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
