proc fail {message} {
  puts "clock tree                   FAIL  $message"
  exit 1
}

foreach name {ODB_FILE SDC_FILE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode [file rootname [file tail [lindex $::env(SDC_FILE) 0]]]
set label "$corner [string map {trg_ {}} $mode]"

# views of the corner
# SRAM_LIBERTY is the path of the macro's Liberty files without the corner suffix.
set sram [expr {[info exists ::env(TRG_SRAM)] ? $::env(TRG_SRAM) : "RM_IHPSG13_1P_512x32_c2_bm_bist"}]
if {[info exists ::env(SRAM_LIBERTY)]} {
  set sram_liberty $::env(SRAM_LIBERTY)
} else {
  set sram_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram
}
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch -- $corner {
  slow {
    set libraries [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib ${sram_liberty}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_liberty}_fast_1p32V_m55C.lib]
  }
  default { fail "unknown corner $corner" }
}
foreach file [concat $libraries [list $::env(ODB_FILE)] $::env(SDC_FILE)] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach file $libraries {
  read_liberty $file
}
read_db $::env(ODB_FILE)

# The SDC is wrapped so that every clock-path slew limit it sets is recorded for the check below.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {[lsearch -exact $args -clock_path] >= 0} {
    set values [lsearch -all -inline -not -glob $args -*]
    lassign $values limit objects
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_slew_limits [get_name $clock] $limit
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
foreach file $::env(SDC_FILE) {
  read_sdc $file
}

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file readable $::env(SPEF_FILE)]} {
    fail "cannot read $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
  set parasitics "spef [file tail $::env(SPEF_FILE)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock tree                   INFO  $label, parasitics $parasitics"

set insertion_limit 2.7
set skew_limit 0.6
set time_unit [sta::time_ui_sta 1.0]
set clock_pins [dict create]
set failed 0

# arrival at every clk_smp sink
# Each sink is taken at the rising edge of its own pin, so the falling-edge registers are measured from the
# falling edge of clk_smp.
set sinks [all_registers -clock clk_smp -clock_pins]
sta::find_timing
set arrivals {}
set sram_count 0
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set start [$path start_path]
  if {[get_full_name [$start pin]] ne "clk_smp"} {
    fail "clock path of [get_full_name $pin] starts at [get_full_name [$start pin]]"
  }
  lappend arrivals [list [get_full_name $pin] [expr {([$path arrival] - [$start arrival]) / $time_unit}]]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    incr sram_count
  }
  foreach tree_pin [$path pins] {
    dict set clock_pins clk_smp [get_full_name $tree_pin] $tree_pin
  }
}

# A SPEF that misses clock nets would time them as ideal wires, so every driver on the tree must be annotated.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [sta::redirect_string_end]
  set missing 0
  foreach line [split $unannotated \n] {
    if {[dict exists $clock_pins clk_smp [string trim $line]]} {
      incr missing
    }
  }
  if {$missing > 0 || ![regexp {Found [0-9]+ unannotated drivers} $unannotated]} {
    fail "$missing drivers on the clk_smp tree have no parasitics in $::env(SPEF_FILE)"
  }
}

set sram_total [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram"]]
if {$sram_count != 8 || $sram_total != 8} {
  fail "$sram_count of $sram_total SRAM clock pins on clk_smp, 8 expected"
}

# insertion delay and skew
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] first_pin first_arrival
lassign [lindex $arrivals end] last_pin last_arrival

# sinks named by the caller, such as the flops that an ECO added, each with its place in the window
if {[info exists ::env(LISTED_SINKS)] && $::env(LISTED_SINKS) ne ""} {
  foreach pattern $::env(LISTED_SINKS) {
    set matched 0
    foreach item $arrivals {
      if {[string match $pattern [lindex $item 0]]} {
        puts [format "clk_smp listed sink          INFO  %.3f ns at %s (window %.3f to %.3f), %s" \
          [lindex $item 1] [lindex $item 0] $first_arrival $last_arrival $label]
        incr matched
      }
    }
    if {$matched == 0} {
      fail "no clk_smp sink matches the listed $pattern"
    }
  }
}
set verdict [expr {$last_arrival <= $insertion_limit ? "PASS" : "FAIL"}]
puts [format "clk_smp insertion delay      %s  %.3f ns at %s (limit %.1f), %s, %d sinks with %d SRAMs" \
  $verdict $last_arrival $last_pin $insertion_limit $label [llength $arrivals] $sram_count]
if {$verdict eq "FAIL"} {
  incr failed
  set over 0
  foreach item [lreverse $arrivals] {
    if {[lindex $item 1] <= $insertion_limit || [incr over] > 5} {
      break
    }
    puts [format "  %.3f ns  %s" [lindex $item 1] [lindex $item 0]]
  }
}
set skew [expr {$last_arrival - $first_arrival}]
set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clk_smp skew                 %s  %.3f ns from %.3f at %s (limit %.1f), %s" \
  $verdict $skew $first_arrival $first_pin $skew_limit $label]
if {$verdict eq "FAIL"} {
  incr failed
}

# slew on the clock trees
foreach clock [get_clocks *] {
  set name [get_name $clock]
  if {![dict exists $clock_slew_limits $name]} {
    continue
  }
  if {$name ne "clk_smp"} {
    foreach pin [all_registers -clock $name -clock_pins] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path eq "NULL"} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      foreach tree_pin [$path pins] {
        dict set clock_pins $name [get_full_name $tree_pin] $tree_pin
      }
    }
  }
  set limit [dict get $clock_slew_limits $name]
  set worst 0.0
  set worst_pin ""
  set over {}
  dict for {pin_name pin} [dict get $clock_pins $name] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit} {
      lappend over [list $pin_name $slew]
    }
  }
  set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
  puts [format "%-28s %s  %.0f ps at %s (limit %.0f ps), %s, %d pins, %d over" "$name clock slew" $verdict \
    [expr {$worst * 1000.0}] $worst_pin [expr {$limit * 1000.0}] $label \
    [dict size [dict get $clock_pins $name]] [llength $over]]
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 4] {
    puts [format "  %.0f ps  %s" [expr {[lindex $item 1] * 1000.0}] [lindex $item 0]]
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
if {[dict size $clock_slew_limits] == 0} {
  puts "clock slew                   INFO  the SDC sets no clock-path slew limit, $label"
}

exit [expr {$failed > 0}]
