# Eight SRAMs in two rows of four, each row split into two pairs by a central gap. Column g from the west holds
# macro 2g in the north row (R0, pins facing south) and macro 2g+1 in the south row (MX, pins facing north), so
# that every macro faces the band of logic between the rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set halo $::env(TRG_MACRO_HALO)
set gap $::env(TRG_MACRO_GAP)

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TRG_SRAM)} continue
    if {![regexp {^g_ring\\?\[(\d+)\\?\]\.u_ring\.u_sram\.u_macro$} [$inst getName] -> index]} {
        utl::error FLW 110 "SRAM [$inst getName] is not a ring buffer macro"
    }
    dict set macros $index $inst
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 111 "expected macros 0 to 7, found [lsort -integer [dict keys $macros]]"
}

set master [[dict get $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Macros in a pair stand two halos apart, so no row survives between them.
set pair_width [expr {2 * $macro_width + 2 * $halo}]
set centre_x [expr {($core_x1 + $core_x2) / 2}]
set column_x [list \
    [expr {$centre_x - $gap / 2 - $pair_width}] \
    [expr {$centre_x - $gap / 2 - $macro_width}] \
    [expr {$centre_x + $gap / 2}] \
    [expr {$centre_x + $gap / 2 + $macro_width + 2 * $halo}]]
set north_y [expr {$core_y2 - $macro_height}]
set south_y $core_y1

dict for {index inst} $macros {
    set x [expr {round([lindex $column_x [expr {$index / 2}]] / 0.48) * 0.48}]
    if {$index % 2 == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
}

# Nothing of the band belongs in the south gap, and cells there would crowd the routes into the band.
set gap_x1 [expr {$centre_x - $gap / 2 + $halo}]
set gap_x2 [expr {$centre_x + $gap / 2 - $halo}]
set blockage [odb::dbBlockage_create $block \
    [expr {round($gap_x1 * $dbu)}] [expr {round($south_y * $dbu)}] \
    [expr {round($gap_x2 * $dbu)}] [expr {round(($south_y + $macro_height) * $dbu)}]]
$blockage setSoft
