# The second global placement would spread the spare islands, so they stay where they were put until it ends.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "spares: $held cells held for global placement"
