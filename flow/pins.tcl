# Pins by edge, following the data flow: samples enter on the west edge in channel order, the readout leaves on
# the east edge, and clocks, resets, AHB-Lite and test pins sit on the north edge over the gap between the macro
# pairs, because no signal crosses a macro below Metal5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]
set sram_master [[ord::get_db] findMaster $::env(TRG_SRAM)]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]
set halo $::env(TRG_MACRO_HALO)

# band between the macro rows
set band_y1 [expr {$core_y1 + $macro_height + $halo}]
set band_y2 [expr {$core_y2 - $macro_height - $halo}]
set band_centre [expr {($band_y1 + $band_y2) / 2}]

# each pin moved onto its track would be reported
utl::suppress_message PPL 70

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# Places the pins in order from the first position onwards, a step apart.
proc place_row {names layer x y dx dy size} {
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

proc bus {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# west edge: channel 0 at the north end of the band, smp_valid and ext_trig between channels 7 and 8
set west {}
for {set k 0} {$k < 16} {incr k} {
    if {$k == 8} {
        lappend west smp_valid ext_trig
    }
    lappend west {*}[bus smp_data [expr {12 * $k}] [expr {12 * $k + 11}]] "smp_ovr\[$k\]"
}
set pitch [expr {floor(($band_y2 - $band_y1) / ([llength $west] + 1) / 0.42) * 0.42}]
set first [snap [expr {$band_centre + $pitch * ([llength $west] - 1) / 2.0}] 0.42]
place_row $west Metal3 $die_x1 $first 0 [expr {-$pitch}] {0.8 0.24}

# east edge: readout stream and trigger output, centred on the band
set east [list rd_valid rd_ready rd_last {*}[bus rd_data 63 0] trig_out]
set pitch [expr {8 * 0.42}]
set first [snap [expr {$band_centre + $pitch * ([llength $east] - 1) / 2.0}] 0.42]
place_row $east Metal3 $die_x2 $first 0 [expr {-$pitch}] {0.8 0.24}

# north edge: clocks and resets at the centre on Metal4, the rest on Metal2 to either side
set pitch [expr {2 * 0.48}]
set centre [list rst_smp_n clk_smp hclk hresetn]
set first [snap [expr {$centre_x - 4 * 0.48 * 1.5}] 0.48]
place_row $centre Metal4 $first $die_y2 [expr {4 * 0.48}] 0 {0.24 0.8}

set west_of_centre [list {*}[bus scan_in 0 15] scan_en test_mode hsel {*}[bus htrans 1 0] hwrite {*}[bus hsize 2 0] \
    hready {*}[bus haddr 11 0] {*}[bus hwdata 31 0]]
set first [snap [expr {$first - 4 * 0.48 - $pitch * [llength $west_of_centre]}] 0.48]
place_row $west_of_centre Metal2 $first $die_y2 $pitch 0 {0.24 0.8}

set east_of_centre [list hreadyout hresp {*}[bus hrdata 0 31] {*}[bus scan_out 15 0]]
set first [snap [expr {$centre_x + 4 * 0.48 * 2.5}] 0.48]
place_row $east_of_centre Metal2 $first $die_y2 $pitch 0 {0.24 0.8}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 102 "port [$bterm getName] has no pin"
    }
}
