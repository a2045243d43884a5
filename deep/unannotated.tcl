# Nets of the routed database whose extraction leaves a load pin out (a partially unannotated driver): the router
# reached the pin but recorded no connection to it, so the extraction, the parasitics and the final open-net check
# see an open pin. The margin stage's route rips those nets up and routes them again. Writes one net a line to
# OUT_FILE (none is an empty file).
foreach name {ODB_FILE SPEF_FILE OUT_FILE LIBERTY_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "unannotated                  FAIL  $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LIBERTY_FILES) [list $::env(ODB_FILE) $::env(SPEF_FILE)]] {
  if {![file readable $file]} {
    puts "unannotated                  FAIL  cannot read $file"
    exit 1
  }
  if {[string match *.lib $file]} { read_liberty $file }
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set listing $::env(OUT_FILE).rpt
report_parasitic_annotation -report_unannotated > $listing
set channel [open $listing]
set text [read $channel]
close $channel
if {![regexp {Found (\d+) partially unannotated drivers} $text -> count]} {
  puts "unannotated                  FAIL  no partial annotation count in $listing"
  exit 1
}
set nets {}
set partial [string range $text [string first "partially unannotated" $text] end]
foreach row [lrange [split $partial "\n"] 1 end] {
  if {[regexp {^ (\S+)$} $row -> driver]} {
    lappend nets [[[sta::sta_to_db_pin [get_pins $driver]] getNet] getName]
  }
}
if {[llength $nets] != $count} {
  puts "unannotated                  FAIL  $count partially unannotated drivers, [llength $nets] read"
  exit 1
}
set channel [open $::env(OUT_FILE) w]
foreach net $nets { puts $channel $net }
close $channel
puts "unannotated: [llength $nets] nets with a load pin that the extraction leaves out: $nets"
