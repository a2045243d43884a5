source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_route.odb

# fill and supplies
# The database is written before the extraction below, because extract_parasitics drops the router's
# minimum-area patches.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fill_db $::env(RESULTS_DIR)/6_1_fill.odb
write_db $fill_db

# open nets
# The router can rip up wires that the ECO did not touch and leave such a net open. A net with pins and no wire
# is open, and extraction shows the rest as a driver whose loads it reaches only in part. Any such net stops the
# ECO with the filled database withdrawn.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
set spef $::env(RESULTS_DIR)/5_eco_route.spef
write_spef $spef
read_spef -corner slow $spef
set listing $::env(REPORTS_DIR)/eco_annotation.rpt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set text [read $channel]
close $channel
if {[string first "partially unannotated" $text] < 0} {
  file delete $fill_db
  utl::error FLW 905 "no partial annotation count in $listing"
}
set opens {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend opens [$net getName]
  }
}
set partial [string range $text [string first "partially unannotated" $text] end]
foreach row [lrange [split $partial "\n"] 1 end] {
  if {[regexp {^ (\S+)$} $row -> driver]} {
    lappend opens [[[sta::sta_to_db_pin [get_pins $driver]] getNet] getName]
  }
}
if {[llength $opens] > 0} {
  file delete $fill_db
  utl::error FLW 906 "[llength $opens] nets open after routing: $opens"
}
puts "eco open nets: none"
