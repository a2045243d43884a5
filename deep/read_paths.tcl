foreach name {ODB_FILE LIBERTY_FILES REPORT TRG_FUNC_SDC_BASE TRG_DEEP_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "read paths: FAIL $name is not set"
        exit 1
    }
}
foreach file [concat $::env(ODB_FILE) $::env(LIBERTY_FILES) $::env(TRG_FUNC_SDC_BASE) $::env(TRG_DEEP_SDC)] {
    if {![file readable $file]} {
        puts "read paths: FAIL cannot read $file"
        exit 1
    }
}

foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_db $::env(ODB_FILE)
set built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
set ::clock_tree_built $built
read_sdc $::env(TRG_FUNC_SDC_BASE)
read_sdc $::env(TRG_DEEP_SDC)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# A path timed over one period has its required time below period + insertion limit (8.333 + 2.7 ns), and one
# over two periods above 2 x period - uncertainty - setup (about 15.4 ns), so 1.5 periods separates the two.
set period 8.333
set bound [expr {1.5 * $period}]
set outputs [get_pins g_ring*.u_ring.u_sram.u_macro/A_DOUT*]
set channel [open $::env(REPORT) w]
puts $channel [format "%-44s %-44s %9s %9s %8s" "A_DOUT pin" "endpoint" "arrival" "required" "slack"]
set count 0
set short {}
set worst Inf
foreach pin $outputs {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} {
        lappend short "[get_full_name $pin] (no path)"
        continue
    }
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    set required [expr {[$path data_required_time] * 1e9}]
    set slack [expr {[$path slack] * 1e9}]
    set endpoint [get_full_name [$path pin]]
    puts $channel [format "%-44s %-44s %9.3f %9.3f %8.3f" [get_full_name $pin] $endpoint $arrival $required $slack]
    if {$required < $bound || ![string match *.u_ring.read_data* $endpoint]} {
        lappend short "[get_full_name $pin] to $endpoint ([format %.3f $required] ns)"
    }
    set worst [expr {min($worst, $slack)}]
    incr count
}
close $channel

puts [format "read paths: %d of %d A_DOUT paths timed over two periods, worst slack %.3f ns, %s clocks" \
    [expr {$count - [llength $short]}] [llength $outputs] $worst [expr {$built ? "propagated" : "ideal"}]]
if {[llength $outputs] != 256 || [llength $short] > 0} {
    foreach item [lrange $short 0 9] {
        puts "  $item"
    }
    puts "read paths: FAIL expected 256 A_DOUT paths with a two-period required time"
    exit 1
}
puts "read paths: PASS"
