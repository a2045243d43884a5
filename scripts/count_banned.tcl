set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
    puts "banned cells                 FAIL  cannot read ODB_FILE"
    exit 1
  }
  read_db $::env(ODB_FILE)
}

# the banned list comes from the kit update (eco/kit_update.py)
if {![info exists ::env(BANNED_FILE)] || ![file readable $::env(BANNED_FILE)]} {
  puts "banned cells                 FAIL  cannot read BANNED_FILE"
  exit 1
}
set channel [open $::env(BANNED_FILE)]
set banned_masters [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {[llength $banned_masters] == 0} {
  puts "banned cells                 FAIL  $::env(BANNED_FILE) names no cell"
  exit 1
}

set banned_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $banned_masters} {
    dict lappend banned_cells $master [$inst getName]
  }
}

set banned_count 0
set banned_figure {}
dict for {master names} $banned_cells {
  incr banned_count [llength $names]
  lappend banned_figure "[llength $names] $master (first [lindex $names 0])"
}
if {$banned_count == 0} {
  puts "banned cells                 PASS  0 of [join $banned_masters {, }]"
} else {
  puts "banned cells                 FAIL  [join $banned_figure {, }]"
}

if {$standalone} {
  exit [expr {$banned_count > 0}]
}
