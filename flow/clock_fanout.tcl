# Clock nets over the fanout limit

# The tree builder leaves out the buffers of H-tree branches shorter than
# its wire unit, so the root of a small, dense gated net drove 16 buffers
# where Liberty allows 8. Such a net's loads are shared out in groups along
# its longer side, each group behind a copy of the driver fed from the
# driver's own input, so that no sink gets a deeper path.
set block [ord::get_db_block]
set max_fanout $::env(CWE_CTS_MAX_FANOUT)
set split_nets 0
set copies 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= $max_fanout} {
        continue
    }
    set buffer [expr {$driver eq "" ? "" : [$driver getInst]}]
    if {$buffer eq "" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        utl::warn FLW 940 "clock net [$net getName] has [llength $loads] loads and no buffer to copy"
        continue
    }
    set input [[$buffer findITerm A] getNet]

    set xs {}
    set ys {}
    foreach load $loads {
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set keyed {}
    foreach load $loads x $xs y $ys {
        lappend keyed [list [expr {$axis ? $y : $x}] $x $y $load]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    set count [llength $keyed]
    set name [string map {[ _ ] {}} [$buffer getName]]
    for {set group 1} {$group < $groups} {incr group} {
        set members [lrange $keyed [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
        set copy [odb::dbInst_create $block [$buffer getMaster] "${name}_fanout_$group"]
        [$copy findITerm A] connect $input
        set group_net [odb::dbNet_create $block "[string map {[ _ ] {}} [$net getName]]_fanout_$group"]
        $group_net setSigType CLOCK
        [$copy findITerm X] connect $group_net
        set x 0
        set y 0
        foreach member $members {
            set load [lindex $member 3]
            $load disconnect
            $load connect $group_net
            incr x [lindex $member 1]
            incr y [lindex $member 2]
        }
        $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    set first [lrange $keyed 0 [expr {$count / $groups - 1}]]
    set x 0
    set y 0
    foreach member $first {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    $buffer setLocation [expr {$x / [llength $first]}] [expr {$y / [llength $first]}]
    incr split_nets
    set fed 0
    foreach iterm [$input getITerms] {
        incr fed [$iterm isInputSignal]
    }
    if {$fed > $max_fanout} {
        utl::warn FLW 941 "clock net [$input getName] feeds $fed loads after copies of [$buffer getName]"
    }
}
puts "clock fanout: $split_nets nets over $max_fanout loads shared out over $copies buffer copies"
