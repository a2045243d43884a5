# The second global placement would spread the spare islands and take the read data registers off their pins
# (deep/read_data.tcl marks them), so both stay where they were put until it ends.
set held 0
set read_data 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr held
    } elseif {[odb::dbBoolProperty_find $inst trg_read_data] ne "NULL"} {
        $inst setPlacementStatus FIRM
        incr read_data
    }
}
puts "spares: $held cells held for global placement"
puts "read data: $read_data cells held for global placement"
