foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_SDC SLEWS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port slews     FAIL  $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SPEF) $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    puts "port slews     FAIL  cannot read $file"
    exit 1
  }
}
unset -nocomplain ::env(TRG_SCAN_FREE)
source [file join [file dirname [info script]] port_arcs.tcl]

foreach file $::env(VIEWS_LIBS) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
foreach file $::env(VIEWS_SDC) {
  read_sdc $file
}
read_spef $::env(VIEWS_SPEF)
write_port_slews $::env(SLEWS_FILE)
puts "port slews     PASS  [llength [all_inputs]] inputs in $::env(SLEWS_FILE)"
