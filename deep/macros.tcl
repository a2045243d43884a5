source $::env(TRG_FLOW)/macros.tcl

# The strips beside the outer macros are about 250 um wide and would hold the farthest clock sinks, so the
# placer puts no cells there. Repair and tree buffers may still use them.
set macro_boxes [lmap inst [dict values $macros] {$inst getBBox}]
set west_edge [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]
set east_edge [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]
set strip_width [expr {($west_edge - [$core xMin]) / double($dbu) - $halo}]
if {$strip_width < 50} {
    utl::error FLW 112 "the strips beside the outer macros are only [format %.1f $strip_width] um wide"
}
foreach row [list [list $core_y1 [expr {$core_y1 + $macro_height}]] [list $north_y $core_y2]] {
    lassign $row y1 y2
    foreach {x1 x2} [list [$core xMin] [expr {$west_edge - $halo * $dbu}] \
        [expr {$east_edge + $halo * $dbu}] [$core xMax]] {
        set blockage [odb::dbBlockage_create $block [expr {round($x1)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
    }
}
puts [format "macro placement: corner strips %.1f um wide kept free of placed cells" $strip_width]
