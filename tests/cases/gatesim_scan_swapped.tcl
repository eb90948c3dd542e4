# Chain 2 re-ordered: flops 500 and 501 change places, so the chain keeps its length
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set flops {}
while {[llength $flops] < 503} {
    set flop [lindex [scan_loads $net] 0 1]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
}
lassign [lrange $flops 500 502] first second after
set into_first [[$first findITerm SCD] getNet]
set into_second [[$second findITerm SCD] getNet]
set into_after [[$after findITerm SCD] getNet]
foreach flop [list $first $second $after] {
    [$flop findITerm SCD] disconnect
}
[$second findITerm SCD] connect $into_first
[$first findITerm SCD] connect $into_after
[$after findITerm SCD] connect $into_second
puts "case: [$second getName] now shifts ahead of [$first getName]"
