proc fail {message} {
  puts "eco report     FAIL  $message"
  exit 1
}

foreach name {ODB_FILE SDC_FILE PARASITICS LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
set views [dict create \
  slow [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib \
    $::env(PARASITICS)/slow_1p08V_125C.spef] \
  fast [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib \
    $::env(PARASITICS)/fast_1p32V_m40C.spef]]
dict for {corner files} $views {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
}
foreach file [list $::env(ODB_FILE) $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

define_corners slow fast
dict for {corner files} $views {
  read_liberty -corner $corner [lindex $files 0]
  read_liberty -corner $corner [lindex $files 1]
}
read_db $::env(ODB_FILE)
dict for {corner files} $views {
  read_spef -corner $corner [lindex $files 2]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [string map {trg_ {}} [file rootname [file tail $::env(SDC_FILE)]]]
set label "$::env(LABEL) $mode"

proc line {class corner text} {
  puts [format "%-10s %-6s %-5s %-12s %s" $::env(LABEL) $::mode $corner $class $text]
}

# port budgets
# A path list is freed by the next search, so each one is read at once.
proc worst_port_path {min_max corner side} {
  set ports [expr {$side eq "inputs" ? [list -from [all_inputs -no_clocks]] : [list -to [all_outputs]]}]
  set paths [find_timing_paths -path_delay $min_max -corner $corner {*}$ports -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $min_max path at the $side at $corner"
  }
  set path [lindex $paths 0]
  set port [get_property $path [expr {$side eq "inputs" ? "startpoint" : "endpoint"}]]
  return [format "%s %+.4f ns (%s)" $side [get_property $path slack] [get_full_name $port]]
}

foreach corner {slow fast} {
  foreach {class min_max} {setup max hold min} {
    set text [list [worst_port_path $min_max $corner inputs] [worst_port_path $min_max $corner outputs]]
    line "port $class" $corner [join $text ", "]
  }
}

# setup and hold
foreach corner {slow fast} {
  foreach {class min_max} {setup max hold min} {
    set paths [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $worst 0] slack]
    set endpoint [get_full_name [get_property [lindex $worst 0] endpoint]]
    line $class $corner [format "%+.4f ns at %s, %d endpoints below zero" $slack $endpoint [llength $paths]]
  }
}

# slew, capacitance and fanout
# Antenna diodes load a net but are no fanout, so the fanout count leaves them out.
proc fanout_report {} {
  set over {}
  set worst 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    incr loads [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    set worst [expr {max($worst, $loads)}]
    if {$loads > 8} {
      lappend over "[$net getName] $loads"
    }
  }
  return [list $worst $over]
}

lassign [fanout_report] worst over
line fanout any [format "%d nets over 8 loads, worst %d%s" [llength $over] $worst \
  [expr {[llength $over] ? ": [join [lrange $over 0 9] {, }]" : ""}]]

# OpenSTA's check report: the worst pin of each limit, then every pin over its limit
foreach corner {slow fast} {
  puts "$label $corner: worst slew and capacitance"
  report_check_types -max_slew -max_capacitance -corner $corner
  puts "$label $corner: pins over their limits"
  report_check_types -max_slew -max_capacitance -corner $corner -violators
}
