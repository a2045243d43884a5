set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}

# clock nets over the fanout limit
# The tree builder gives the root buffer of a compact gated net all its leaf buffers, 16 below the larger gates.
# Such a root is split into copies driven from the same net, each with at most eight leaves in one strip, so
# that no level is added.
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
        }
    }
    if {[llength $loads] <= 8} continue
    set root [$driver getInst]
    set parent [[$root findITerm A] getNet]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set copies [expr {([llength $loads] + 7) / 8}]
    if {[load_count $parent] + $copies - 1 > 8} {
        utl::error FLW 154 "no room above [$root getName] to split its [llength $loads] loads"
    }
    set size [expr {([llength $loads] + $copies - 1) / $copies}]
    for {set copy 1} {$copy < $copies} {incr copy} {
        set name "[$root getName]_split_$copy"
        set buffer [odb::dbInst_create $block [$root getMaster] $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $branch
        set x 0
        set y 0
        set group [lrange $loads [expr {$copy * $size}] [expr {($copy + 1) * $size - 1}]]
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm disconnect
            $iterm connect $branch
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / 2 / [llength $group]}] [expr {$y / 2 / [llength $group]}]
        $buffer setPlacementStatus PLACED
    }
    puts "clock tree: [$root getName] split into $copies buffers for [llength $loads] loads"
}

# register clock pins below a clock net, through buffers, inverters and gates
proc clock_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|inv_|\w*lgcp_)} [[$inst getMaster] getName]]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            }
        }
    }
    return $pins
}

# insertion delay of a clock pin, from the edge that it is clocked on
proc insertion {pin} {
    set arrival [get_property $pin arrival_max_rise]
    return [expr {$arrival >= 8.333 / 2 ? $arrival - 8.333 / 2 : $arrival}]
}

proc median_insertion {pins} {
    set values [lsort -real [lmap pin $pins {insertion $pin}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_master [[ord::get_db] findMaster sg13g2_buf_8]

# register taps level with the gated registers
# Buffers go in at the root of each register tap until the median insertion delay below it reaches that of the
# gated registers of the same half.
foreach side {west east} {
    set tap [$block findNet clk_smp_tap_${side}_registers_net]
    set driver [[clock_driver $tap] getInst]
    set target [median_insertion [clock_sinks [$block findNet clk_smp_tap_${side}_gates_net]]]
    set registers [clock_sinks $tap]
    set median [median_insertion $registers]
    set stages 0
    while {$stages < 6} {
        set name "clk_smp_tap_${side}_delay_[incr stages]"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        foreach load [$tap getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        [$buffer findITerm A] connect $tap
        [$buffer findITerm X] connect $net
        $buffer setLocation [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1]
        $buffer setPlacementStatus PLACED
        set previous $median
        set median [median_insertion $registers]
        if {$median > $target} {
            if {$median - $target > $target - $previous} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        $load disconnect
                        $load connect $tap
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr stages -1
                set median $previous
            }
            break
        }
    }
    puts [format "clock tree: %s register tap delayed by %d buffers, median %.3f ns against %.3f ns gated" \
        $side $stages $median $target]
}

# floor under the latest register
# A subtree whose earliest register lies more than the window below the latest register of the tree gets a
# buffer, highest subtree first, as long as its own latest register stays clear of that latest one.
# Extraction reads 0.15 to 0.2 ns more skew than this estimate, so the window is 0.3 ns for a limit of 0.6.
proc subtree_range {net} {
    global ranges
    set low Inf
    set high -Inf
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf_|inv_|\w*lgcp_)} [[$inst getMaster] getName]]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lassign [subtree_range $output] child_low child_high
            set low [expr {min($low, $child_low)}]
            set high [expr {max($high, $child_high)}]
            lappend children [list $iterm $output]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set arrival [insertion [get_pins "[$inst getName]/CLK"]]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
            lappend sinks [list $iterm $arrival]
        }
    }
    dict set ranges $net [list $low $high $children $sinks]
    return [list $low $high]
}

proc delay_loads {net name loads} {
    set block [ord::get_db_block]
    set driver [[clock_driver $net] getInst]
    set master [[ord::get_db] findMaster [expr {[llength $loads] > 2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]]
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
}

# A branch that is early as a whole gets a buffer in front of its input pin, ahead of any clock gate, so that
# the gate's enable keeps its time. The early branches and registers of one net share that buffer.
proc raise_floor {net floor ceiling step} {
    global ranges floor_buffers
    lassign [dict get $ranges $net] low high children sinks
    if {$low >= $floor} {
        return
    }
    set early {}
    foreach child $children {
        lassign $child iterm output
        lassign [dict get $ranges $output] child_low child_high
        if {$child_low >= $floor} continue
        if {$child_high + $step <= $ceiling} {
            lappend early $iterm
        } else {
            raise_floor $output $floor $ceiling $step
        }
    }
    foreach sink $sinks {
        lassign $sink iterm arrival
        if {$arrival < $floor && $arrival + $step <= $ceiling} {
            lappend early $iterm
        }
    }
    if {[llength $early] > 0} {
        delay_loads $net clk_smp_floor_[incr floor_buffers] $early
    }
}

set window 0.3
set ::floor_buffers 0
set tap_nets [lmap name {clk_smp_tap_west_gates_net clk_smp_tap_west_registers_net clk_smp_tap_east_gates_net
    clk_smp_tap_east_registers_net} {$block findNet $name}]
for {set pass 1} {$pass <= 8} {incr pass} {
    estimate_parasitics -placement
    set ::ranges [dict create]
    set low Inf
    set high -Inf
    foreach tap $tap_nets {
        lassign [subtree_range $tap] tap_low tap_high
        set low [expr {min($low, $tap_low)}]
        set high [expr {max($high, $tap_high)}]
    }
    if {$pass == 1} {
        set ceiling $high
    }
    puts [format "clock tree: floor pass %d, registers %.3f to %.3f ns, %d buffers so far" \
        $pass $low $high $::floor_buffers]
    set before $::floor_buffers
    foreach tap $tap_nets {
        raise_floor $tap [expr {$ceiling - $window}] $ceiling 0.2
    }
    if {$::floor_buffers == $before} break
}
estimate_parasitics -placement

# SRAM clocks on the register tree
# Each A_CLK hangs on the branch that clocks its ring's capture gate, through a chain of buffers that brings the
# macro up to just before the read data register behind that gate: the register is never clocked before the
# macro, and the macro keeps within the skew of the other registers.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc clock_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# With TRG_SRAM_CLOCK_LEAF (the derivative), the first buffer of each chain is that cell: the macro's own leaf
# driver, at its clock pin. The net that it hangs on may then feed no other macro (a shared branch is copied),
# so that no driver serves macros of two rows or two columns, and the chain brings the macro up to at least the
# floor of the register tree.
set leaf_master [expr {[info exists ::env(TRG_SRAM_CLOCK_LEAF)] ? \
    [[ord::get_db] findMaster $::env(TRG_SRAM_CLOCK_LEAF)] : $buffer_master}]
set source_of_macro [dict create]
set register_pins [all_registers -clock clk_smp -clock_pins]
foreach pin $::sram_clock_pins {
    set macro [$pin getInst]
    regexp {^(g_ring\\?\[(\d+)\\?\])\.} [$macro getName] -> ring index
    set gate [$block findInst "$ring.u_ring.u_capture_gate.u_cell"]
    if {$gate eq "NULL"} {
        utl::error FLW 151 "no capture gate for [$macro getName]"
    }
    set net [[$gate findITerm CLK] getNet]
    if {[load_count $net] >= 8} {
        set net [[[[clock_driver $net] getInst] findITerm A] getNet]
    }
    if {[load_count $net] >= 8} {
        utl::error FLW 152 "no room on the clock tree for [$macro getName]/A_CLK"
    }
    if {[info exists ::env(TRG_SRAM_CLOCK_LEAF)]} {
        # A branch that already clocks another macro is copied: the copy, on the same parent and beside this
        # ring's capture gate, takes the gate (where it hangs on that branch) and the macro.
        if {[dict exists $source_of_macro [$net getName]]} {
            set driver [[clock_driver $net] getInst]
            set parent [[$driver findITerm A] getNet]
            if {[load_count $parent] >= 8} {
                utl::error FLW 155 "[$macro getName] and [dict get $source_of_macro [$net getName]] on one clock\
                    net, and no room above [$driver getName] for a copy"
            }
            set copy [odb::dbInst_create $block [$driver getMaster] "[$macro getName]_clock_branch"]
            set branch [odb::dbNet_create $block "[$macro getName]_clock_branch_net"]
            $branch setSigType CLOCK
            [$copy findITerm A] connect $parent
            [$copy findITerm X] connect $branch
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] eq $net} {
                $gate_clock disconnect
                $gate_clock connect $branch
            }
            $copy setLocation {*}[$gate getLocation]
            $copy setPlacementStatus PLACED
            puts "clock tree: [$driver getName] copied for [$macro getName], which shared its branch with\
                [dict get $source_of_macro [$net getName]]"
            set net $branch
        }
        dict set source_of_macro [$net getName] [$macro getName]
        set source [[clock_driver $net] getInst]
        set source_box [$source getBBox]
        set pin_box [$pin getBBox]
        puts [format "clock tree: %s/A_CLK hangs on %s, whose driver %s stands %.1f um from the pin" \
            [$macro getName] [$net getName] [$source getName] [expr {double(abs([$source_box xMin] - [$pin_box xMin]) \
            + abs([$source_box yMin] - [$pin_box yMin])) / $dbu}]]
    }

    set target Inf
    foreach register_pin $register_pins {
        if {[string match "g_ring\\\[$index\\\].u_ring.read_data*" [get_full_name $register_pin]]} {
            set target [expr {min($target, [clock_arrival $register_pin])}]
        }
    }
    if {$target == Inf} {
        utl::error FLW 153 "no read data register found for [$macro getName]"
    }
    # The derivative's macros are balanced against the registers around them as well: a macro whose read data
    # registers lie under the floor of the register tree is brought up to that floor.
    if {[info exists ::env(TRG_SRAM_CLOCK_LEAF)]} {
        set target [expr {max($target, $ceiling - $window)}]
    }
    set box [$pin getBBox]
    set x [$box xMin]
    set y [expr {[$macro getOrient] eq "R0" ? [$box yMin] - 12 * $dbu : [$box yMax] + 12 * $dbu}]
    set sta_pin [get_pins "[$macro getName]/A_CLK"]
    set stages 0
    while {$stages < 8} {
        set name "[$macro getName]_clock_[incr stages]"
        set buffer [odb::dbInst_create $block [expr {$stages == 1 ? $leaf_master : $buffer_master}] $name]
        [$buffer findITerm A] connect $net
        set previous $net
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $pin disconnect
        $pin connect $net
        set arrival [clock_arrival $sta_pin]
        if {$arrival > $target && $stages > 1} {
            $pin disconnect
            $pin connect $previous
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            set arrival [clock_arrival $sta_pin]
            incr stages -1
            break
        }
    }
    puts [format "clock tree: %s/A_CLK at %.3f ns behind %d buffers, read data register from %.3f ns" \
        [$macro getName] $arrival $stages $target]
}

# insertion delay and skew at the slow corner, flops and SRAM clock pins
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set half_period [expr {8.333 / 2}]
set earliest Inf
set latest -Inf
set sram_latest -Inf
set sram_pins [lmap pin $::sram_clock_pins {get_pins "[[$pin getInst] getName]/A_CLK"}]
foreach pin [concat [all_registers -clock clk_smp -clock_pins] $sram_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival >= $half_period} {
        set arrival [expr {$arrival - $half_period}]
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    if {$pin in $sram_pins} {
        set sram_latest [expr {max($sram_latest, $arrival)}]
    }
}
puts [format "clock tree: clk_smp insertion %.3f to %.3f ns, skew %.3f ns, SRAM clock pins up to %.3f ns" \
    $earliest $latest [expr {$latest - $earliest}] $sram_latest]

# SRAM input registers
# The registers that drive the macro inputs stand up to 200 um from the pins. With drive 1 the data pins ended
# 5% over the macro's slew limit of 0.595 ns at the slow corner in sign-off's extraction, while the flow's own
# estimate saw them clear, so each of them takes the drive-2 flop.
set sram_master [[ord::get_db] findMaster $::env(TRG_SRAM)]
set stronger [dict create sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2]
set upsized 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set driver [clock_driver [$iterm getNet]]
        if {$driver eq "NULL"} continue
        set register [$driver getInst]
        set name [[$register getMaster] getName]
        if {[dict exists $stronger $name]} {
            $register swapMaster [[ord::get_db] findMaster [dict get $stronger $name]]
            incr upsized
        }
    }
}
puts "sram inputs: $upsized registers upsized to drive 2"

# timing repair on the built tree
# The SDC is read again with the tree marked as built, so that the port budgets count from the clock arrival
# at the registers.
set ::clock_tree_built 1
read_sdc $::env(TRG_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
