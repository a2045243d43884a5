proc fail {message} {
  puts "extraction     FAIL  $message"
  exit 1
}

foreach name {ODB_FILE RULES OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB_FILE) $::env(RULES)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
read_db $::env(ODB_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
file mkdir $::env(OUT_DIR)
set raw $::env(OUT_DIR)/nominal.spef
write_spef $raw
if {![file readable $raw]} {
  fail "extraction wrote no $raw"
}

# corner spread of the nominal rules, as sign-off applies it: capacitance x1.12 at max RC and x0.88 at min RC
set channel [open $raw]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0} {
  fail "$raw holds no routed net or no capacitance unit"
}
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  set channel [open $::env(OUT_DIR)/$corner.spef w]
  puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $channel
}
file delete $raw
puts "extraction     PASS  [file tail $::env(RULES)] on [file tail $::env(ODB_FILE)], spef per corner in $::env(OUT_DIR)"
