set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x1 + $core_x2) / 2}]
set sram_master [[ord::get_db] findMaster $::env(TRG_SRAM)]
set band_centre [expr {($core_y1 + $core_y2) / 2}]

# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the registers. Their
# clock pins are taken off here and hung on the register tree after it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk_smp"} {
        utl::error FLW 150 "[$inst getName]/A_CLK is not on clk_smp"
    }
    $pin disconnect
    lappend ::sram_clock_pins $pin
}

# clock gates to their registers
# Placement leaves a gate near the logic of its enable, up to 700 um from the registers it clocks (the launch
# gates of the rings sit at the sequencer). Each gate moves to the centre of its registers, where the tree below
# it stays short; the enable has the cycle or half cycle to reach it and is repaired after the tree.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# clock inverters
# Synthesis shares one inverter among the falling-edge registers and launch gates of all eight rings. Each load
# gets a copy beside it before the sinks are split, so that no inverter drives a wire across the die and each
# copy joins the tap of its own half.
set inverters {}
foreach iterm [[$block findNet clk_smp] getITerms] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend inverters [$iterm getInst]
    }
}
foreach inverter $inverters {
    set inverter_name [$inverter getName]
    set output [[$inverter getFirstOutput] getNet]
    set copy 0
    foreach load [$output getITerms] {
        if {![$load isInputSignal]} continue
        set name "${inverter_name}_[incr copy]"
        set clone [odb::dbInst_create $block [$inverter getMaster] $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$clone findITerm A] connect [$block findNet clk_smp]
        [$clone findITerm Y] connect $net
        $load disconnect
        $load connect $net
        set box [[$load getInst] getBBox]
        $clone setLocation [$box xMin] [$box yMin]
        $clone setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
    puts "clock trunk: $inverter_name copied beside its $copy loads"
}

# trunk wires
# Double width and spacing on the routing layers, and the global router keeps clock nets above the leaves on
# Metal4 and Metal5.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set_wire_rc -clock -layers {Metal4 Metal5}

# A new net is never named like an instance, because a SPEF node such as name:12 would then read as a pin.
proc trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    assign_ndr -ndr clock_trunk -net "${name}_net"
    return $net
}

# clk_smp trunk
# From the pin down the gap between the macro pairs to the band centre, then a quarter of the core width each way
# along the band, so that each half of the band has its taps at its centre. Buffers stand 500 to 620 um apart.
set clock_net [$block findNet clk_smp]
set sinks {}
foreach iterm [$clock_net getITerms] {
    lappend sinks $iterm
}
set pin_box [[$block findBTerm clk_smp] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set quarter [expr {($core_x2 - $core_x1) / 4}]

set root [trunk_buffer clk_smp_trunk_root $clock_net $pin_x [expr {$core_y2 - 20}]]
set centre [trunk_buffer clk_smp_trunk_centre $root $centre_x $band_centre]

# Each half has two taps. Clock gates take the gate tap, whose tree is a few levels shallower than the register
# tap's, so that the gate and its own tree bring the gated registers close to the others. The register taps are
# delayed to match after the tree is built. A clock inverter goes with its load.
set taps [dict create]
foreach side {west east} sign {-1 1} {
    foreach kind {gates registers} {
        dict set taps $side $kind [trunk_buffer clk_smp_tap_${side}_$kind $centre \
            [expr {$centre_x + $sign * $quarter}] $band_centre]
    }
}

# sinks to the taps of their half
foreach iterm $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $centre_x ? "west" : "east"}]
    set kind registers
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
        set load [lindex [lsearch -all -inline -not [[[$inst getFirstOutput] getNet] getITerms] [$inst getFirstOutput]] 0]
        set master [[[$load getInst] getMaster] getName]
    }
    if {[string match sg13g2_*lgcp_* $master]} {
        set kind gates
    }
    $iterm disconnect
    $iterm connect [dict get $taps $side $kind]
}

# nets the tree builder works on
# With an explicit list, the tree below a clock gate is built only if its output net is listed.
set tree_nets [list hclk]
dict for {side kinds} $taps {
    dict for {kind net} $kinds {
        lappend tree_nets [$net getName]
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
    -clk_nets [join $tree_nets " "]]
puts "clock trunk: [llength $sinks] sinks on four taps, [llength $::sram_clock_pins] SRAM clock pins held back,\
    [llength $tree_nets] nets for the tree builder"
