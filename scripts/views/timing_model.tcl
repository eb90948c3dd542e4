# Liberty timing model of one corner

source [file join [file dirname [info script]] libraries.tcl]

# One corner in the session, because with several loaded the fast model
# gets the slow corner's clock-to-output.
set started [clock seconds]
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_view_parasitics $corner

# Functional constraints
# The model leaves the port drivers to the top level, so the driving cells
# are only noted while the SDC is read. Otherwise their delay goes into
# every arc. The port budgets are skipped, since every port is measured
# against a delay of zero below. The derates are noted as they are set, so
# that they can be taken off for the nominal model and put back for the
# measurement.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::derates {}
set ::drivers {}
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
    rename $command views_$command
    proc $command {args} {}
}
proc set_driving_cell {args} {
    lappend ::drivers $args
}
proc set_timing_derate {args} {
    lappend ::derates $args
    views_set_timing_derate {*}$args
}
read_sdc $::env(VIEWS_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay set_timing_derate} {
    rename $command ""
    rename views_$command $command
}
if {![llength $::derates]} {
    error "$::env(VIEWS_SDC) sets no derates"
}

set_propagated_clock [all_clocks]
# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

# Nominal model
# write_timing_model leaves out the derates, takes each setup and hold arc
# at an ideal edge on the pin and gives each output one clock-to-output
# table. Its file gives the pins, their capacitance and the list of arcs,
# and its values are what the measurement below must reproduce without
# derates.
set design [[ord::get_db_block] getName]
set nominal_model $::env(VIEWS_OUT).nominal
unset_timing_derate
write_timing_model -library_name ${design}_$corner -cell_name $design $nominal_model

set handle [open $nominal_model]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set group ""
set arcs [dict create]
set nominal [dict create]
set load_indexes [dict create]
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
        set group ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
        set group ""
        if {$type in {setup_rising hold_rising rising_edge}} {
            set group [list $pin $related $type]
            dict lappend arcs $pin [list $related $type]
        } elseif {$type ni {min_clock_tree_path max_clock_tree_path}} {
            error "$nominal_model: $pin has an arc of type $type"
        }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> index]} {
        set index [lmap value [split $index ,] {string trim $value}]
        if {[llength $index] != 7} {
            error "$nominal_model: $pin has a table of [llength $index] loads"
        } elseif {![dict exists $load_indexes $pin]} {
            dict set load_indexes $pin $index
        } elseif {$index ne [dict get $load_indexes $pin]} {
            error "$nominal_model: $pin has tables on two sets of loads"
        }
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\);$} $line -> values] && $group ne ""} {
        dict set nominal $group $table [split $values ,]
    }
}
if {![dict size $arcs] || ![dict size $load_indexes]} {
    error "$nominal_model has no port arcs"
}

proc clock_of_port {name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                return $clock
            }
        }
    }
    error "no clock on the port $name"
}

# Port delays at the clock edge
# Each port gets a delay of zero against every clock of its arcs, so that
# its slack gives the arc once the required time of the clock is known.
set inputs {}
set outputs {}
dict for {name pin_arcs} $arcs {
    set port [get_ports $name]
    foreach related [lsort -unique [lmap arc $pin_arcs {lindex $arc 0}]] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock [clock_of_port $related] -add_delay $port
        } else {
            set_output_delay 0 -clock [clock_of_port $related] -add_delay $port
        }
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

proc to_ns {seconds} {
    return [expr {$seconds * 1e9}]
}

# Arc of one input edge from its worst path end, in the way that
# write_timing_model takes it: data delay less clock delay plus the setup
# time, or clock delay less data delay plus the hold time.
proc end_constraint {name related type edge} {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $name] -to [clock_of_port $related] -path_delay $side]
    if {![llength $ends]} {
        return ""
    }
    set end [lindex $ends 0]
    set data [to_ns [$end data_arrival_time]]
    set clock [to_ns [$end target_clk_delay]]
    set margin [to_ns [$end margin]]
    return [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
}

# Required times against a delay of zero, from one plain check of each
# clock. A setup arc is then the setup required time less the slack, and a
# hold arc the slack less the hold required time, negated.
proc required_times {inputs outputs arcs} {
    set required [dict create]
    foreach {ports kind} [list $inputs from $outputs to] {
        foreach name $ports {
            foreach side {max min} {
                set clock [get_full_name [clock_of_port [lindex [dict get $arcs $name] 0 0]]]
                if {[dict exists $required [list $kind $clock $side]]} {
                    continue
                }
                set ends [find_timing_paths -$kind [get_ports $name] -path_delay $side]
                if {[llength $ends] != 1} {
                    continue
                }
                set end [lindex $ends 0]
                set key [list $kind [get_full_name [$end target_clk]] $side]
                if {[dict exists $required $key] || ![$end is_check] && $kind eq "from"} {
                    continue
                }
                if {$kind eq "from"} {
                    set clock [to_ns [$end target_clk_delay]]
                    set margin [to_ns [$end margin]]
                    set value [to_ns [$end data_required_time]]
                    dict set required $key [expr {$side eq "max" ? $value - $clock + $margin : $clock + $margin - $value}]
                } else {
                    dict set required $key [to_ns [$end data_required_time]]
                }
            }
        }
    }
    return $required
}

proc slack_of {name property} {
    set value [get_property [get_ports $name] $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "$name has no $property"
    }
    return $value
}

# Setup and hold arcs of the inputs behind their present drivers. Ports
# named in special are measured by their path ends.
proc input_arcs {inputs arcs required special} {
    set result [dict create]
    foreach name $inputs {
        foreach arc [dict get $arcs $name] {
            lassign $arc related type
            set clock [get_full_name [clock_of_port $related]]
            set side [expr {$type eq "setup_rising" ? "max" : "min"}]
            foreach edge {rise fall} {
                if {$name in $special} {
                    set value [end_constraint $name $related $type $edge]
                } else {
                    set slack [slack_of $name slack_${side}_$edge]
                    set value [expr {[dict get $required [list from $clock $side]] - $slack}]
                }
                dict set result [list $name $related $type] $edge $value
            }
        }
    }
    return $result
}

# Late and early clock-to-output and slew of the outputs at each load
proc output_arcs {outputs arcs required load_indexes} {
    set result [dict create]
    foreach step {0 1 2 3 4 5 6} {
        foreach name $outputs {
            set_load [lindex [dict get $load_indexes $name] $step] [get_ports $name]
        }
        foreach name $outputs {
            set related [lindex [dict get $arcs $name] 0 0]
            set clock [get_full_name [clock_of_port $related]]
            foreach edge {rise fall} {
                set late [expr {[dict get $required [list to $clock max]] - [slack_of $name slack_max_$edge]}]
                set early [expr {[dict get $required [list to $clock min]] + [slack_of $name slack_min_$edge]}]
                dict lappend result [list $name $related late cell_$edge] $late
                dict lappend result [list $name $related early cell_$edge] $early
                dict lappend result [list $name $related late ${edge}_transition] [slack_of $name slew_max_$edge]
                dict lappend result [list $name $related early ${edge}_transition] [slack_of $name slew_min_$edge]
            }
        }
    }
    return $result
}

foreach name $outputs {
    if {[llength [dict get $arcs $name]] != 1} {
        error "$name has [llength [dict get $arcs $name]] clock-to-output arcs"
    }
}

puts "VIEWS LIBERTY $corner nominal model written after [expr {[clock seconds] - $started}] s"

# Measurement without derates
# At a transition of zero and without derates the measured arcs must equal
# the nominal model's. An input whose slack does not give its arc, because an
# exception or a second clock sets its worst path, is measured by its path
# ends instead.
set required [required_times $inputs $outputs $arcs]
set special {}
foreach name $inputs {
    if {[llength [lsort -unique [lmap arc [dict get $arcs $name] {lindex $arc 0}]]] > 1} {
        lappend special $name
    }
}
proc nominal_differences {measured nominal} {
    set differences {}
    dict for {key edges} $measured {
        dict for {edge value} $edges {
            set table ${edge}_constraint
            if {[dict exists $nominal $key $table]} {
                lappend differences [list [expr {1000.0 * ($value - [dict get $nominal $key $table])}] $key $table]
            }
        }
    }
    return $differences
}

set measured [input_arcs $inputs $arcs $required $special]
set mismatched {}
foreach difference [nominal_differences $measured $nominal] {
    lassign $difference ps key
    if {abs($ps) > 0.5 && [lindex $key 0] ni $mismatched} {
        lappend mismatched [lindex $key 0]
    }
}
if {[llength $mismatched]} {
    puts "VIEWS LIBERTY $corner inputs measured by their path ends: [join $mismatched {, }]"
    lappend special {*}$mismatched
    set measured [input_arcs $inputs $arcs $required $special]
}
set worst_input 0.0
foreach difference [nominal_differences $measured $nominal] {
    lassign $difference ps key table
    if {abs($ps) > 0.5} {
        error "without derates $key $table is [format %+.2f $ps] ps from write_timing_model"
    }
    set worst_input [expr {max($worst_input, abs($ps))}]
}

puts [format "VIEWS LIBERTY %s without derates the setup and hold arcs are within %.2f ps of write_timing_model" \
    $corner $worst_input]

puts "VIEWS LIBERTY $corner measured without derates after [expr {[clock seconds] - $started}] s"

# Measurement with the derates
foreach derate $::derates {
    set_timing_derate {*}$derate
}
set required [required_times $inputs $outputs $arcs]
set output_tables [output_arcs $outputs $arcs $required $load_indexes]

# Each output's arrival at its largest load, from its slack and from its
# worst path end, must agree.
set worst_output 0.0
foreach name $outputs {
    set related [lindex [dict get $arcs $name] 0 0]
    foreach side {max min} kind {late early} {
        set end [lindex [find_timing_paths -to [get_ports $name] -path_delay $side] 0]
        set edge [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set ours [lindex [dict get $output_tables [list $name $related $kind cell_$edge]] end]
        set ps [expr {1000.0 * ($ours - [to_ns [$end data_arrival_time]])}]
        if {abs($ps) > 0.5} {
            error "$name $kind arrival from its slack is [format %+.2f $ps] ps from its path end"
        }
        set worst_output [expr {max($worst_output, abs($ps))}]
    }
}
puts [format "VIEWS LIBERTY %s output arrivals within %.2f ps of their path ends after %d s" \
    $corner $worst_output [expr {[clock seconds] - $started}]]

# Input drivers
# The model lumps each input's port wire into its pin capacitance, so a
# driver at the top sees more load on the model than in the block, where
# the wire's resistance shields part of it. Behind sg13g2_buf_4 a table
# taken with an ideal ramp at the port made the model up to 150 ps late on
# the longest stream inputs, pessimistic for setup and optimistic for hold.
# Each setup and hold table is therefore taken with real drivers: the block
# is timed with each buffer of the kit on every input, and the buffer's
# delay and slew into the lumped pin capacitance are read from its Liberty
# tables, at the zero input transition that OpenSTA gives a driving cell.
# The table's point at that slew is the arc that gives the block's timing
# behind that buffer. OpenSTA counts only the part of a driver's delay above
# its delay into no load.
set input_drivers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc liberty_tables {file cell} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
        set start [string first "cell (\"$cell\")" $text]
    }
    if {$start < 0} {
        error "$file has no cell $cell"
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tables [dict create]
    foreach name {cell_rise cell_fall rise_transition fall_transition} {
        set pattern "$name \\(\\w+\\) .\\s*index_1 \\(\"(\[^\"\]+)\"\\);\\s*index_2 \\(\"(\[^\"\]+)\"\\);\\s*values \\((\[^)\]*)\\);"
        if {![regexp $pattern $body -> slews loads values]} {
            error "$cell in $file has no $name table"
        }
        set numbers {}
        foreach row [regexp -all -inline {"[^"]*"} $values] {
            lappend numbers [lmap value [split [string trim $row {"}] ,] {string trim $value}]
        }
        set slews [lmap value [split $slews ,] {string trim $value}]
        set loads [lmap value [split $loads ,] {string trim $value}]
        dict set tables $name [list $slews $loads $numbers]
    }
    return $tables
}

# Linear interpolation, and extrapolation from the outer two points, as
# OpenSTA does on a table axis
proc axis_position {axis value} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $value > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
    lassign $table slews loads values
    lassign [axis_position $slews $slew] row row_fraction
    lassign [axis_position $loads $load] column column_fraction
    set corners {}
    foreach step_row {0 1} {
        foreach step_column {0 1} {
            lappend corners [lindex $values [expr {$row + $step_row}] [expr {$column + $step_column}]]
        }
    }
    lassign $corners low_low low_high high_low high_high
    set low [expr {$low_low + ($low_high - $low_low) * $column_fraction}]
    set high [expr {$high_low + ($high_high - $high_low) * $column_fraction}]
    return [expr {$low + ($high - $low) * $row_fraction}]
}

# The SDC's own driver of every input must be among the buffers, so that
# the model gives the block's timing exactly under the port budgets.
foreach driver $::drivers {
    set options [lrange $driver 0 end-1]
    set cell [lindex $options [expr {[lsearch -exact $options -lib_cell] + 1}]]
    foreach port [lindex $driver end] {
        if {[get_full_name $port] in $inputs && $cell ni $input_drivers} {
            error "the SDC drives [get_full_name $port] with $cell, which the models are not fitted to"
        }
    }
}
set pin_capacitance [dict create]
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([\d.]+);$} $line -> value]} {
        dict set pin_capacitance $pin $value
        set pin ""
    }
}

set stdcell_lib $::env(PLATFORM_DIR)/lib/$::views_stdcell_lib($corner)
set points [dict create]
foreach cell $input_drivers {
    set tables [liberty_tables $stdcell_lib $cell]
    set_driving_cell -lib_cell $cell -pin X [get_ports $inputs]
    dict for {key edges} [input_arcs $inputs $arcs $required $special] {
        lassign $key name related type
        set load [dict get $pin_capacitance $name]
        dict for {edge block} $edges {
            if {![dict exists $nominal $key ${edge}_constraint]} {
                continue
            }
            set delay [expr {[table_value [dict get $tables cell_$edge] 0.0 $load]
                - [table_value [dict get $tables cell_$edge] 0.0 0.0]}]
            set slew [table_value [dict get $tables ${edge}_transition] 0.0 $load]
            set arc [expr {$type eq "setup_rising" ? $block - $delay : $block + $delay}]
            dict lappend points [list {*}$key $edge] [list $slew $arc]
        }
    }
}

# Each table's own slew index, from the weakest buffer's slew down
set input_tables [dict create]
set narrowest ""
dict for {key table_points} $points {
    set index {}
    set values {}
    foreach point [lsort -real -index 0 $table_points] {
        lassign $point slew arc
        if {[llength $index] && $slew - [lindex $index end] < 0.0005} {
            continue
        }
        lappend index $slew
        lappend values $arc
    }
    if {[llength $index] < 2} {
        error "$key has [llength $index] distinct slews from the buffers"
    }
    dict set input_tables $key [list $index $values]
    if {$narrowest eq "" || [llength $index] < [llength [lindex [dict get $input_tables $narrowest] 0]]} {
        set narrowest $key
    }
}
puts [format "VIEWS LIBERTY %s inputs taken behind %d buffers, at least %d slews a table (%s), after %d s" \
    $corner [llength $input_drivers] [llength [lindex [dict get $input_tables $narrowest] 0]] [join $narrowest] \
    [expr {[clock seconds] - $started}]]

# Clock latency of the model
# Every cell and wire of the clock tree takes the same early and the same
# late derate, so the derated latency is the nominal one scaled by them.
set derate_values [dict create]
foreach derate $::derates {
    set side [expr {"-early" in $derate ? "early" : "late"}]
    set options [lrange $derate 0 end-1]
    if {[llength [lsearch -all -inline -regexp $options {^-(clock|data|rise|fall|cell_check)$}]]
            || ![string is double -strict [lindex $derate end]]} {
        error "derate $derate is not one value for every cell and wire"
    }
    dict lappend derate_values $side [lindex $derate end]
}
foreach side {early late} {
    if {![dict exists $derate_values $side] || [llength [lsort -unique -real [dict get $derate_values $side]]] != 1} {
        error "the $side derates are not one value"
    }
    set clock_derate($side) [lindex [dict get $derate_values $side] 0]
}

# Models with the derated arcs
# OpenSTA keeps only the first of two arcs of one kind between two pins, so
# the late and the early clock-to-output go into two models of the corner.
# The top reads the late one for setup and the early one for hold. Both
# carry the same setup and hold arcs.
#
# Guard bands move every arc towards pessimism. The setup and hold arcs
# equal the block's timing behind each of the buffers, and between them the
# tables interpolate. Behind sg13g2_buf_4 with a 0.5 ns ramp at its input,
# which lies on no point of the tables, setup came out up to 5.7 ps
# optimistic on release run 6. The clock-to-output tables are exact at
# their loads only, and between them the interpolation was up to 8 ps off
# the block's arrival. Every arc therefore gets 10 ps.
set setup_guard 0.010
set hold_guard 0.010
set output_guard 0.010

proc table_text {name template index values} {
    set text "        $name\($template\) \{\n"
    append text "          index_1(\"[join [lmap value $index {format %.5f $value}] {, }]\");\n"
    append text "          values(\"[join [lmap value $values {format %.5f $value}] ,]\");\n"
    append text "        \}\n"
    return $text
}

proc timing_groups {name kind} {
    upvar #0 arcs arcs nominal nominal input_tables input_tables output_tables output_tables
    upvar #0 hold_guard hold_guard setup_guard setup_guard output_guard output_guard
    upvar #0 load_indexes load_indexes
    set text ""
    foreach arc [dict get $arcs $name] {
        lassign $arc related type
        set key [list $name $related $type]
        append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
        foreach edge {rise fall} {
            if {$type eq "rising_edge"} {
                if {![dict exists $nominal $key cell_$edge]} {
                    continue
                }
                set shift [expr {$kind eq "late" ? $output_guard : -$output_guard}]
                set delays [lmap value [dict get $output_tables [list $name $related $kind cell_$edge]] {
                    expr {$value + $shift}
                }]
                append text [table_text cell_$edge template_1 [dict get $load_indexes $name] $delays]
                append text [table_text ${edge}_transition template_1 [dict get $load_indexes $name] \
                    [dict get $output_tables [list $name $related $kind ${edge}_transition]]]
            } else {
                if {![dict exists $nominal $key ${edge}_constraint]} {
                    continue
                }
                set shift [expr {$type eq "hold_rising" ? $hold_guard : $setup_guard}]
                lassign [dict get $input_tables [list {*}$key $edge]] index values
                set constraints [lmap value $values {expr {$value + $shift}}]
                append text [table_text ${edge}_constraint constrained_transition $index $constraints]
            }
        }
        append text "      \}\n"
    }
    return $text
}

foreach kind {late early} file [list $::env(VIEWS_OUT) $::env(VIEWS_OUT_EARLY)] {
    set handle [open $file.partial w]
    set pin ""
    set direction ""
    set tree_path ""
    set skipping 0
    foreach line $lines {
        if {$skipping} {
            if {$line eq "      \}"} {
                set skipping 0
            }
            continue
        }
        if {[regexp {^library \((\w+)\) \{$} $line -> library] && $kind eq "early"} {
            set line "library (${library}_early) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set tree_path ""
        } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);$} $line -> direction]} {
        } elseif {$pin ne "" && $direction eq "output" && [regexp {^(\s*capacitance : )} $line -> head]} {
            # The clock-to-output tables already hold the port's own wire, so
            # the load that the top adds must be its own alone.
            set line "${head}0.0000;"
        } elseif {$pin ne "" && [regexp {^\s*timing_type : (min|max)_clock_tree_path;$} $line -> tree_path]} {
        } elseif {$tree_path ne "" && [regexp {^(\s*values\(")([-\d.]+)("\);)$} $line -> head value tail]} {
            set scale $clock_derate([expr {$tree_path eq "min" ? "early" : "late"}])
            set line "$head[format %.5f [expr {$value * $scale}]]$tail"
        } elseif {$pin ne "" && [dict exists $arcs $pin] && $line eq "      timing() \{"} {
            set skipping 1
            continue
        } elseif {$pin ne "" && $line eq "    \}"} {
            if {[dict exists $arcs $pin]} {
                puts -nonewline $handle [timing_groups $pin $kind]
            }
            set pin ""
        } elseif {[string match "  cell (*" $line]} {
            puts $handle "  lu_table_template(constrained_transition) \{"
            puts $handle "    variable_1 : constrained_pin_transition;"
            puts $handle "    index_1(\"0.01000, 0.10000\");"
            puts $handle "  \}"
        }
        puts $handle $line
    }
    close $handle
}
file delete $nominal_model

# Models as written
# Every port must be in them, at the corner's own supply voltage.
set supply(slow) 1.08
set supply(fast) 1.32
set supply(typ) 1.2
set ports [[ord::get_db_block] getBTerms]
foreach kind {late early} file [list $::env(VIEWS_OUT) $::env(VIEWS_OUT_EARLY)] {
    set handle [open $file.partial]
    set text [read $handle]
    close $handle
    array unset modelled
    foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
        set modelled($name) 1
    }
    set missing {}
    foreach bterm $ports {
        if {![info exists modelled([$bterm getName])]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "$file lacks [llength $missing] of [llength $ports] ports: [lrange $missing 0 4]"
    }
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage] || abs($voltage - $supply($corner)) > 0.001} {
        error "$file is not at the $corner corner's $supply($corner) V"
    }

    # Clock to wgt_valid at the smallest load, to compare the corners
    set pattern {pin\("wgt_valid"\).*?cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([-\d.]+)[,"]}
    if {![regexp $pattern $text -> clock_to_output($kind)]} {
        error "$file has no clock-to-output arc on wgt_valid"
    }
}
foreach file [list $::env(VIEWS_OUT) $::env(VIEWS_OUT_EARLY)] {
    file rename -force $file.partial $file
}
puts "VIEWS LIBERTY $corner [llength $ports] ports at $voltage V, clk to wgt_valid $clock_to_output(early)\
    to $clock_to_output(late) ns"
