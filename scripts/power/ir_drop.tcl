# Static IR drop of VDD and VSS at full-load power and at 1.25 times that

read_db $::env(POWER_DESIGN)

# Feed points
# The chip feeds each rail at five points on the long axis, at the centres
# x = (i + 0.5) W/5, with VDD 10 um west and VSS 10 um east of each centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [expr {double([$die xMin]) / $dbu}]
set die_y [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set feed_y [expr {$die_y + $die_height / 2.0}]
puts [format "IR DIE %.3f %.3f" $die_width $die_height]

set supply 1.2
foreach {rail side voltage} [list VDD -1 $supply VSS 1 0.0] {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "no net $rail"
    }

    # Straps on the feed layer, and the highest layer of the rail
    set straps {}
    set top_level 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
            if {[$layer getName] eq "TopMetal1"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {$top_level == 0 || $top_layer ne "TopMetal1"} {
        error "$rail: its highest layer is [expr {$top_level ? $top_layer : "none"}], not TopMetal1"
    }

    # The solver moves a source that misses the grid to the nearest node
    # without a word, so every feed point is checked against the straps here.
    set sources [open $::env(IR_BUILD)/$rail.vsrc w]
    for {set i 0} {$i < 5} {incr i} {
        set x [expr {$die_x + ($i + 0.5) * $die_width / 5.0 + $side * 10.0}]
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($feed_y * $dbu)}]
        set hit 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1} {
                set hit 1
                break
            }
        }
        if {!$hit} {
            error [format "%s: feed point %d at (%.3f, %.3f) um lies on no TopMetal1 strap of %s" \
                $rail $i $x $feed_y $rail]
        }
        puts [format "IR FEED %s %d %.3f %.3f" $rail $i $x $feed_y]
        puts $sources [format "%.3f,%.3f,1.0,%.3f" $x $feed_y $voltage]
    }
    close $sources
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Libraries and constraints
foreach lib $::env(POWER_LIBERTY) {
    read_liberty $lib
}
read_sdc $::env(POWER_SDC)

# Full-load activity
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Instance power
# The grid solver derives each instance's power from the activity with pin
# loads only, and adds any power that is set for the instance. The window run
# had placement wire loads, so the difference to its figure is set here.
set scene [sta::cmd_scene]
set solver_power {}
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf]} {
        dict set solver_power [[sta::sta_to_db_inst $inst] getName] [lindex [sta::instance_power $inst $scene] 3]
    }
}

set full_load {}
set table [open $::env(IR_INSTANCES)]
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name power
    if {![dict exists $solver_power $name]} {
        error "instance $name of the window run is not in the database"
    }
    dict set full_load $name $power
}
close $table
if {[dict size $full_load] != [dict size $solver_power]} {
    error "the window run has [dict size $full_load] instances, the database [dict size $solver_power]"
}

# Full load and 1.25 times full load
foreach factor {1.00 1.25} {
    set target 0.0
    dict for {name power} $full_load {
        set_pdnsim_inst_power -inst $name -power [expr {$factor * $power - [dict get $solver_power $name]}]
        set target [expr {$target + $factor * $power}]
    }
    puts [format "IR TARGET %s %.6e" $factor $target]

    foreach rail {VDD VSS} {
        puts "IR RUN $rail $factor"
        analyze_power_grid -net $rail -vsrc $::env(IR_BUILD)/$rail.vsrc \
            -voltage_file $::env(IR_BUILD)/${rail}_$factor.csv
    }
}
