# Chains 2 and 3 crossed at their outputs: the scan_out buffers swap inputs
set block [ord::get_db_block]
set inputs {}
foreach index {2 3} {
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![is_repeater $buffer]} {
        utl::error FLW 940 "scan_out\[$index\] is not driven by a buffer"
    }
    lappend inputs [$buffer findITerm A] [[$buffer findITerm A] getNet]
}
lassign $inputs input_2 net_2 input_3 net_3
$input_2 disconnect
$input_3 disconnect
$input_2 connect $net_3
$input_3 connect $net_2
puts "case: scan_out\[2\] and scan_out\[3\] swapped"
