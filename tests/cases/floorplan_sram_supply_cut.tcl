# Supply straps and vias over lane 1's covariance bank removed, which leaves its supply columns open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {(^|\W)lane_1\.cov_bank(\W|$)} [$inst getName]]} {
        set bank [$inst getBBox]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMin] >= [$bank xMin] && [$wire xMax] <= [$bank xMax]
                    && [$wire yMin] >= [$bank yMin] && [$wire yMax] <= [$bank yMax]} {
                odb::dbSBox_destroy $wire
            }
        }
    }
}
