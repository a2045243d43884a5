# Read data registers at their macro
# The two-cycle read takes the timing pull off the A_DOUT paths, so placement leaves each ring's read data
# registers near the readout, up to 250 um from their pins (run 14), and the A_DOUT nets pass the macro's
# capacitance limit. After the first global placement, each register that an A_DOUT pin reaches (through at most
# two buffers or gates) goes beside its pin, just outside the macro's keep-out, in one of two rows. The cells
# between pin and register go with it. They are held FIRM through the second global placement
# (deep/place_pre.tcl) and legalized by detailed placement. The floorplan check measures the distance on every
# later database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out [expr {int($::env(TRG_MACRO_HALO) * $dbu)}]

proc read_data_sequential {inst} {
  [$inst getMaster] isSequential
}

# the register and the cells on the way from one A_DOUT pin, breadth first, at most two cells deep
proc read_data_cone {iterm} {
  set cells {}
  set nets [list [list [$iterm getNet] 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[read_data_sequential $inst]} {
        if {[[$load getMTerm] getName] ni {D}} continue
        return [list $inst $cells]
      }
      if {$depth < 2} {
        lappend cells $inst
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [list NULL {}]
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit] || [$iterm getNet] eq "NULL"} continue
    lappend pins [list $bit $iterm]
  }
  if {[llength $pins] != 32} {
    utl::error FLW 160 "[$macro getName] has [llength $pins] connected A_DOUT pins, not 32"
  }
  # pins along the edge from west to east, alternately in the first and second row outside the keep-out
  set pins [lsort -integer -index 0 [lmap entry $pins {
    set pin_box [[lindex $entry 1] getBBox]
    list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] {*}$entry
  }]]
  set below [expr {[[[lindex [lindex $pins 0] 2] getBBox] yMin] <= [$box yMin]}]
  set index 0
  foreach entry $pins {
    lassign $entry x bit iterm
    lassign [read_data_cone $iterm] register cells
    if {$register eq "NULL"} {
      utl::error FLW 161 "no register behind [$macro getName]/A_DOUT\[$bit\]"
    }
    set row [expr {$index % 2}]
    set width [[$register getMaster] getWidth]
    if {$below} {
      set y [expr {[$box yMin] - $keep_out - ($row + 1) * $row_height}]
    } else {
      set y [expr {[$box yMax] + $keep_out + $row * $row_height}]
    }
    foreach inst [concat $cells [list $register]] {
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
      $inst setPlacementStatus PLACED
      if {[odb::dbBoolProperty_find $inst trg_read_data] eq "NULL"} {
        odb::dbBoolProperty_create $inst trg_read_data 1
      }
      incr moved
    }
    incr index
  }
}
puts "read data: $moved cells placed at the A_DOUT pins of their macros"
