# Lane regions end with global placement

# The regions only steer global placement. Repair buffers join no group, and
# the detailed placer keeps a cell outside a group out of every region, so
# the buffers that repair_design put inside the lane channels failed to
# legalise (DPL-0036 on 2,130 of them). From here on the lanes' cells stay
# where global placement put them, and detailed placement moves them only
# locally.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr released
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "lane regions released, $released cells"
