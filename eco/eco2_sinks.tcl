proc fail {message} {
  puts "eco2 sinks                   FAIL  $message"
  exit 1
}

foreach name {ODB_FILE SDC_FILE PARASITICS CONES CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
switch -- $::env(CORNER) {
  slow { set files [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib \
    $::env(PARASITICS)/slow_1p08V_125C.spef] }
  fast { set files [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib \
    $::env(PARASITICS)/fast_1p32V_m40C.spef] }
  default { fail "unknown corner $::env(CORNER)" }
}
foreach file [concat $files [list $::env(ODB_FILE) $::env(SDC_FILE) $::env(CONES)]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# new registers from the cone list
set channel [open $::env(CONES)]
set new_registers {}
foreach row [split [read $channel] "\n"] {
  set fields [split $row "\t"]
  if {[lindex $fields 0] eq "register" && [lindex $fields 1] eq "new"} {
    lappend new_registers [lindex $fields 2]
  }
}
close $channel
if {[llength $new_registers] == 0} {
  fail "$::env(CONES) lists no new register"
}

read_liberty [lindex $files 0]
read_liberty [lindex $files 1]
read_db $::env(ODB_FILE)
read_spef [lindex $files 2]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
sta::find_timing
set time_unit [sta::time_ui_sta 1.0]

# insertion delay of every clk_smp sink, from the edge that clocks it, as the own clock check takes it
set existing {}
set new {}
foreach pin [all_registers -clock clk_smp -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set start [$path start_path]
  set arrival [expr {([$path arrival] - [$start arrival]) / $time_unit}]
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {$name in $new_registers} {
    lappend new [list $name $arrival [get_full_name [get_nets -of_objects $pin]]]
  } else {
    lappend existing $arrival
  }
}
if {[llength $new] != [llength $new_registers]} {
  fail "[llength $new] of [llength $new_registers] new registers found on clk_smp"
}
set low [tcl::mathfunc::min {*}$existing]
set high [tcl::mathfunc::max {*}$existing]
set failed 0
foreach item [lsort -index 0 $new] {
  lassign $item name arrival net
  set verdict [expr {$arrival >= $low && $arrival <= $high ? "PASS" : "FAIL"}]
  incr failed [expr {$verdict eq "FAIL"}]
  puts [format "eco2 sinks                   %s  %s %.3f ns at %s on %s (existing sinks %.3f to %.3f ns)" \
    $verdict $::env(CORNER) $arrival $name $net $low $high]
}
exit [expr {$failed > 0}]
