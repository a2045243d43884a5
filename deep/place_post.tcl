# spares and read data registers free again for legalization
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ([string match spare_* [$inst getName]]
            || [odb::dbBoolProperty_find $inst trg_read_data] ne "NULL")} {
        $inst setPlacementStatus PLACED
    }
}

source $::env(TRG_FLOW)/place_checks.tcl
