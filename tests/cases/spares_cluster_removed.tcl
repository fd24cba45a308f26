# Removes every cluster of the line transmit region
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_line_transmit_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
