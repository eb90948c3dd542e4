# Load and wire length of every SRAM A_DOUT net on a placed database
#
# openroad -no_init -exit scripts/sram_output_figures.tcl
# Environment: OUTPUT_ODB, OUTPUT_SDC, OUTPUT_LIST (worst nets to print,
# default 10).

set platform /opt/orfs/flow/platforms/ihp-sg13g2
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty -corner slow build/flow/kit/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast build/flow/kit/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(OUTPUT_ODB)
read_sdc $::env(OUTPUT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set list_length [expr {[info exists ::env(OUTPUT_LIST)] ? $::env(OUTPUT_LIST) : 10}]
puts "[file tail $::env(OUTPUT_ODB)], placement parasitics, limit 64 fF"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set xs {}
        set ys {}
        set loads 0
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            lappend xs $x
            lappend ys $y
            if {[$pin isInputSignal]} {
                incr loads
            }
        }
        set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set name [get_full_name [get_nets -of_objects [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]]]
        set figures [list $length]
        foreach corner {slow fast} {
            sta::redirect_string_begin
            report_net -corner $corner -digits 5 $name
            set text [sta::redirect_string_end]
            if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
                error "sram_output_figures: no total capacitance for $name at $corner"
            }
            lappend figures [expr {$high * 1000.0}]
        }
        lappend rows [list {*}$figures $loads "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
}

foreach corner {slow fast} column {1 2} {
    set values [lmap row $rows {lindex $row $column}]
    set over [llength [lsearch -all -exact [lmap value $values {expr {$value > 64.0}}] 1]]
    puts [format "%s: %d nets, capacitance mean %.1f fF, worst %.1f fF, %d over 64 fF" $corner \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values] $over]
}
set lengths [lmap row $rows {lindex $row 0}]
puts [format "half-perimeter wire length: mean %.1f um, worst %.1f um" \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths]]
puts "loads per net: [lsort -integer -unique [lmap row $rows {lindex $row 3}]]"
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$list_length - 1}]] {
    puts [format "  %7.1f um  slow %5.1f fF  fast %5.1f fF  %d loads  %s" {*}$row]
}
