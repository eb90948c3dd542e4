# Chain 4 cut open: the SCD pin after its 700th flop is left unconnected
set block [ord::get_db_block]
set net [[$block findBTerm "scan_in\[4\]"] getNet]
for {set position 0} {$position < 700} {incr position} {
    set flop [lindex [scan_loads $net] 0 1]
    set net [[$flop findITerm Q] getNet]
}
set next [lindex [scan_loads $net] 0 1]
puts "case: [$next getName] loses its scan input"
[$next findITerm SCD] disconnect
