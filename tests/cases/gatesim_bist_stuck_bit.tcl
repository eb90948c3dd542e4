# Bit 5 of one covariance bank's BIST write data held low, which March C- must report
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set bank [lindex [lsort -index 0 $banks] 0 1]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_tie_low]
set net [odb::dbNet_create $block case_tie_low_net]
[$tie findITerm L_LO] connect $net
set pin [$bank findITerm {A_BIST_DIN[5]}]
$pin disconnect
$pin connect $net
puts "case: [$bank getName] A_BIST_DIN\[5\] held low"
