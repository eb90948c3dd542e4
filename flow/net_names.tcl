# Net and instance names
# Names that a flow step builds from an escaped name keep a backslash before
# characters that need none (tile_clock\_0\_split_1), and the SPEF reader
# rejects them, so the final report and every view would fail. The backslash
# is dropped from each such name before the final database is written.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {![regexp {\\[^][]} $name]} {
        continue
    }
    regsub -all {\\([^][])} $name {\1} clean
    if {[$block findNet $clean] ne "NULL" || [$block findInst $clean] ne "NULL"} {
        utl::error FLW 940 "cannot rename $name: $clean exists"
    }
    $object rename $clean
    incr renamed
}
puts "net names: $renamed nets and instances renamed"
