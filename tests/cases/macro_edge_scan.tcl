# Case for the stop at the end of flow/macro_edge.tcl: the stage's own scan
# and stop, taken from the stage script itself, run on a routed database
# that has not been through the stage (CASE_ODB). It must stop with "nets
# keep Metal1 within"; make macro-edge-case checks that it does.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set source [open [file dirname [info script]]/../../flow/macro_edge.tcl]
set text [read $source]
close $source
foreach {from to} {"set macros {}" "# Metal1 of every signal"
                   "proc edge_dbu" "set report_file"} {
    set first [string first $from $text]
    set last [string first $to $text]
    if {$first < 0 || $last < 0} {
        error "macro edge case: flow/macro_edge.tcl has no '$from' or '$to'"
    }
    eval [string range $text $first [expr {$last - 1}]]
}
set ::env(CWE_EDGE_CHECK) 0.24
set left [edge_nets $macros $::env(CWE_EDGE_CHECK)]
edge_report $::env(CASE_REPORT) "Metal1 within $::env(CWE_EDGE_CHECK) um of a macro" $left
if {[dict size $left] > 0} {
    error "macro edge: [dict size $left] nets keep Metal1 within $::env(CWE_EDGE_CHECK) um of a macro"
}
