# Tile bank 0 turned to R180, an orientation the SRAM columns never use
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|\W)tile_bank_0(\W|$)} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}
