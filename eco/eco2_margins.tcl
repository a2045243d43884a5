foreach name {ECO_IN_ODB ECO_OUT_ODB ECO_PARASITICS ECO_DONT_USE ECO_FUNC_SDC ECO_SHIFT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 921 "$name is not set"
  }
}

# The macro, its views, the margins and the names of new cells are those of ECO 2 unless the caller sets them.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set sram [setting ECO_SRAM RM_IHPSG13_1P_512x32_c2_bm_bist]
set sram_dir [setting ECO_SRAM_LIB_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib]
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set views [dict create \
  slow [list $stdcell_dir/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/${sram}_slow_1p08V_125C.lib \
    $::env(ECO_PARASITICS)/slow_1p08V_125C.spef] \
  fast [list $stdcell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/${sram}_fast_1p32V_m55C.lib \
    $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef]]
set modes [dict create func $::env(ECO_FUNC_SDC) shift $::env(ECO_SHIFT_SDC)]
foreach file [concat [join [dict values $views]] [dict values $modes] $::env(ECO_IN_ODB) $::env(ECO_DONT_USE)] {
  if {![file readable $file]} {
    utl::error FLW 922 "cannot read $file"
  }
}

# margins to take back
# An SRAM input pin whose slew reaches the given fraction of its limit in the views above gets a buffer beside
# it, and every hold endpoint under the hold margin (ns) gets a buffer in front of it.
set slew_fraction [setting ECO_SLEW_FRACTION 0.95]
set hold_margin [setting ECO_HOLD_MARGIN 0.010]
if {![string is double -strict $slew_fraction] || $slew_fraction <= 0 || $slew_fraction > 1
    || ![string is double -strict $hold_margin]} {
  utl::error FLW 933 "slew fraction $slew_fraction or hold margin $hold_margin is not a number in range"
}
set slew_percent [format %g [expr {100 * (1 - $slew_fraction)}]]
set hold_ps [format %g [expr {1000 * $hold_margin}]]
set max_rounds 3

define_corners slow fast
dict for {corner files} $views {
  read_liberty -corner $corner [lindex $files 0]
  read_liberty -corner $corner [lindex $files 1]
}
read_db $::env(ECO_IN_ODB)
set block [ord::get_db_block]

# updated kit: banned cells
set channel [open $::env(ECO_DONT_USE)]
set banned [lsearch -all -inline -not [split [read $channel] "\n"] {}]
close $channel
if {[llength $banned] == 0} {
  utl::error FLW 923 "$::env(ECO_DONT_USE) names no cell"
}

# The weakest buffer that the updated kit allows serves both kinds of edit. Beside an SRAM pin it drives only
# the pin, and its small input keeps the load on the flop's long net low.
set sizes [dict create]
foreach cell [get_lib_cells */sg13g2_buf_*] {
  if {[regexp {^sg13g2_buf_(\d+)$} [get_name $cell] -> drive] && [get_name $cell] ni $banned} {
    dict set sizes $drive [get_name $cell]
  }
}
if {[dict size $sizes] == 0} {
  utl::error FLW 924 "no buffer of the kit is allowed"
}
set buffer_master [[ord::get_db] findMaster [dict get $sizes [lindex [lsort -integer [dict keys $sizes]] 0]]]
set label [setting ECO_MARGIN_LABEL eco2]
puts "$label margins buffer: [$buffer_master getName] ([join $banned {, }] banned)"

# modes
# The two modes' SDCs set different constraints on the same ports, so each is read into a cleared timer. The SDC
# helper refuses a second input delay with a reference pin on a port, and its record of them refers to the
# constraints that clear_sta has deleted, so the record is emptied with them.
set loaded ""
proc load_mode {mode} {
  if {$::loaded eq $mode} return
  if {$::loaded ne ""} {
    sta::clear_sta
    if {[info exists ::clock_arrival::referenced]} {
      set ::clock_arrival::referenced {}
    }
  }
  dict for {corner files} $::views {
    read_spef -corner $corner [lindex $files 2]
  }
  set ::clock_tree_built 1
  read_sdc [dict get $::modes $mode]
  set ::loaded $mode
}

proc sram_pins {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name == $::sram" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_nets -quiet -of_objects $pin] ne ""} {
        lappend pins [get_full_name $pin]
      }
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 932 "no connected input pin of $::sram"
  }
  return $pins
}

# OpenSTA's check report with a count lists every pin with its own limit, worst first.
proc slews {corner} {
  set count [expr {[llength [$::block getITerms]] + [llength [$::block getBTerms]]}]
  sta::redirect_string_begin
  report_check_types -max_slew -corner $corner -max_count $count -digits 4
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach row [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \((MET|VIOLATED)\)} $row -> pin limit slew]} {
      dict set found $pin [list $limit $slew]
    }
  }
  if {[dict size $found] == 0} {
    utl::error FLW 925 "no slew figure in the check report at $corner"
  }
  return $found
}

proc worst_path {min_max corner} {
  set path [lindex [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    utl::error FLW 926 "no $min_max path at $corner in $::loaded"
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc hold_misses {corner} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::hold_margin -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack < $::hold_margin} {
      lappend misses [list [get_full_name [get_property $path endpoint]] $slack \
        [get_full_name [get_property $path startpoint]]]
    }
  }
  return $misses
}

# figures of both modes at both corners
# Nets that this script adds carry no parasitics until they are routed, so they are timed with pin loads only.
# The buffers sit beside their loads.
proc measure {} {
  set figures [dict create]
  set pins [sram_pins]
  foreach mode {func shift} {
    load_mode $mode
    foreach corner {slow fast} {
      set table [slews $corner]
      set worst {0 1 -}
      set near {}
      foreach pin $pins {
        if {![dict exists $table $pin]} {
          utl::error FLW 927 "no slew figure for $pin at $corner"
        }
        lassign [dict get $table $pin] limit slew
        if {$slew >= $::slew_fraction * $limit} {
          lappend near [list $pin $slew $limit]
        }
        if {$slew / $limit > [lindex $worst 0] / [lindex $worst 1]} {
          set worst [list $slew $limit $pin]
        }
      }
      dict set figures $mode $corner slew $worst
      dict set figures $mode $corner near $near
      dict set figures $mode $corner setup [worst_path max $corner]
      dict set figures $mode $corner hold [worst_path min $corner]
      dict set figures $mode $corner misses [hold_misses $corner]
      foreach pin [dict keys $::watched] {
        if {[dict get $::watched $pin] eq "slew"} {
          dict set figures $mode $corner pins $pin [lindex [dict get $table $pin] 1]
        } else {
          # A hold endpoint of one mode may have no path in the other (a reset pin under the other mode's case
          # analysis).
          set path [lindex [find_timing_paths -path_delay min -corner $corner -to [get_pins $pin]] 0]
          dict set figures $mode $corner pins $pin [expr {$path eq "" ? "none" : [get_property $path slack]}]
        }
      }
    }
  }
  return $figures
}

# the first free index after any earlier run's names
proc next_name {kind} {
  set index 0
  while {[$::block findInst ${::label}_margin_${kind}_$index] ne "NULL"
      || [$::block findNet ${::label}_margin_${kind}_${index}_net] ne "NULL"} {
    incr index
  }
  return ${::label}_margin_${kind}_$index
}

# A buffer placed at the load pin takes that pin alone onto a net of its own, and every other load stays where
# it was. Legalization moves it to the nearest free site.
proc buffer_load {kind pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL"} {
    utl::error FLW 928 "$pin_name is no instance pin, so no buffer is put in front of it"
  }
  set net [$iterm getNet]
  set name [next_name $kind]
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set branch [odb::dbNet_create $::block ${name}_net]
  $iterm disconnect
  $iterm connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  lappend ::moving $buffer
  set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 2}]
  return "$name ([$::buffer_master getName]) drives $pin_name alone, [$net getName] keeps $others other loads"
}

# Every cell but this round's buffers is locked, so that only they move.
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {$inst ni $::moving && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set ::moving {}
}

# start state
set added {}
set moving {}
set watched [dict create]
set before [measure]
set figures $before
remove_fillers

# edits, then figures again
set round 0
while {1} {
  set slew_pins {}
  set hold_pins {}
  dict for {mode corners} $figures {
    dict for {corner values} $corners {
      foreach entry [dict get $values near] {
        dict set slew_pins [lindex $entry 0] [lrange $entry 1 2]
      }
      foreach entry [dict get $values misses] {
        lassign $entry pin slack start
        if {![dict exists $hold_pins $pin] || $slack < [lindex [dict get $hold_pins $pin] 0]} {
          dict set hold_pins $pin [list $slack $start $mode $corner]
        }
      }
    }
  }
  if {[dict size $slew_pins] == 0 && [dict size $hold_pins] == 0} break
  if {$round == $max_rounds} {
    utl::error FLW 929 "after $round rounds, [dict size $slew_pins] SRAM pins are within $slew_percent% of their\
      limit and [dict size $hold_pins] endpoints under [expr {1000 * $hold_margin}] ps: [dict keys $slew_pins]\
      [dict keys $hold_pins]"
  }
  incr round

  # A pin that already has this script's buffer beside it cannot be helped by another one.
  dict for {pin values} $slew_pins {
    lassign $values slew limit
    foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ${label}_margin_slew_* [[$iterm getInst] getName]]} {
        utl::error FLW 930 "$pin is at [format %.4f $slew] ns against [format %.4f $limit] ns behind its own buffer"
      }
    }
    puts [format "$label margins round %d slew: %s at %.4f ns of %.4f ns; %s" $round $pin $slew $limit \
      [buffer_load slew $pin]]
    dict set watched $pin slew
  }
  dict for {pin values} $hold_pins {
    lassign $values slack start mode corner
    puts [format "$label margins round %d hold: %s from %s at %+.4f ns (%s, %s); %s" $round $pin $start $slack \
      $mode $corner [buffer_load hold $pin]]
    dict set watched $pin hold
  }
  legalize
  set figures [measure]
}

# new nets, legalized
foreach buffer $added {
  set net [[$buffer findITerm X] getNet]
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
  lassign [$buffer getLocation] x y
  puts [format "$label margins placed: %s at (%.2f %.2f) um, %s %.1f um" [$buffer getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}] \
    [$net getName] $length]
}

# before and after
proc slew_cell {values} {
  lassign $values slew limit pin
  return [format "%.4f / %.4f (%s)" $slew $limit $pin]
}
proc slack_cell {values} {
  return [format "%+.4f (%s)" {*}$values]
}
set row "$label margins %-50s %-72s %s"
puts [format $row figure before "after, estimate"]
foreach mode {func shift} {
  foreach corner {slow fast} {
    set old [dict get $before $mode $corner]
    set new [dict get $figures $mode $corner]
    puts [format $row "SRAM input slew / limit, $mode $corner" [slew_cell [dict get $old slew]] \
      [slew_cell [dict get $new slew]]]
    puts [format $row "SRAM inputs within $slew_percent% of the limit, $mode $corner" \
      [llength [dict get $old near]] [llength [dict get $new near]]]
    puts [format $row "hold slack, $mode $corner" [slack_cell [dict get $old hold]] [slack_cell [dict get $new hold]]]
    puts [format $row "hold endpoints under $hold_ps ps, $mode $corner" [llength [dict get $old misses]] \
      [llength [dict get $new misses]]]
    puts [format $row "setup slack, $mode $corner" [slack_cell [dict get $old setup]] [slack_cell [dict get $new setup]]]
  }
}
puts [format $row "buffers added" 0 [llength $added]]

# each edited pin: slew in ns, or hold slack in ns
dict for {pin kind} $watched {
  foreach mode {func shift} {
    set values [lmap corner {slow fast} {
      set value [dict get $figures $mode $corner pins $pin]
      expr {[string is double -strict $value] ? [format "%s %.4f" $corner $value] : "$corner no path"}
    }]
    puts "$label margins after $kind: $pin, $mode, [join $values {, }]"
  }
}

foreach mode {func shift} {
  foreach corner {slow fast} {
    if {[lindex [dict get $figures $mode $corner setup] 0] < 0} {
      utl::error FLW 931 "setup misses in $mode at $corner after the edits"
    }
  }
}

# The new cells need their supplies, and their nets are left for the route stage.
global_connect
write_db $::env(ECO_OUT_ODB)
puts "$label margins: [llength $added] buffers in $round rounds, written to $::env(ECO_OUT_ODB)"
