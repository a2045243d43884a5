# spares free again for legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(TRG_FLOW)/place_checks.tcl
