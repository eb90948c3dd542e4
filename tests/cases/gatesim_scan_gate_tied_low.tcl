# One clock gate with its test enable on a constant instead of test_mode
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie_low]
        set net [odb::dbNet_create $block case_tie_low_net]
        [$tie findITerm L_LO] connect $net
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $net
        puts "case: [$inst getName] no longer opens in test"
        break
    }
}
