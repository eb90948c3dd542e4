# Timing model of one corner against the block's own timing at its ports

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] judge.tcl]

set corner $::env(VIEWS_CORNER)

# A model must never be optimistic against the block, or a top could pass a
# setup or hold check that the block misses. Its arcs are moved 10 ps
# towards pessimism, and between the loads of a clock-to-output table the
# interpolation was within 8 ps of the block on release run 6. A model more
# than 25 ps pessimistic is off for some other reason.
set tolerance_ps 25

proc check {corner tolerance_ps} {
    source $::env(VIEWS_BLOCK)
    if {$block_corner ne $corner} {
        error "$::env(VIEWS_BLOCK) holds the $block_corner corner"
    }

    # Only this corner: the late and the early model, and the corner's cells
    # for the port drivers
    read_liberty $::env(PLATFORM_DIR)/lib/$::views_stdcell_lib($corner)
    read_liberty -max $::env(VIEWS_LIBERTY)
    read_liberty -min $::env(VIEWS_LIBERTY_EARLY)

    # One instance of the model with the netlist's ports
    set handle [open $::env(VIEWS_NETLIST)]
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations "$direction $range$name;"
            lappend names $name
        } elseif {[regexp {^\s*(wire|sg13g2_|RM_)} $line]} {
            break
        }
    }
    close $handle
    set wrapper $::env(VIEWS_WRAPPER)
    set handle [open $wrapper w]
    puts $handle "module readback_top ([join $names {, }]);"
    foreach declaration $declarations {
        puts $handle "  $declaration"
    }
    set connections {}
    foreach name $names {
        lappend connections ".$name\($name\)"
    }
    puts $handle "  zeballos_cwe block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design readback_top

    # Clocks, case analysis, drivers and loads of the func SDC
    # Its port delays count from registers inside the model, so the block's
    # arrival at each port stands in for them. Its derates are left out. The
    # chip's own derates cannot reach the clock tree inside a setup or hold
    # arc, so the model has to carry the block's variation itself.
    set handle [open $::env(VIEWS_FUNC_SDC)]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set applied 0
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+)} $line -> command] && $command in {create_clock set_clock_uncertainty
                set_propagated_clock set_case_analysis set_driving_cell set_load}} {
            eval $line
            incr applied
        }
    }
    puts "     $applied clock, case, driver and load constraints of $::env(VIEWS_FUNC_SDC)"

    # Each path with the block's arrival at the input port, or from the same
    # clock edge to the output port
    foreach row $block_rows {
        dict with row {
            if {$direction eq "input"} {
                set_input_delay -clock $clock -$side $boundary [get_ports $port]
            } else {
                set_output_delay -clock $clock -$side 0 [get_ports $port]
            }
        }
    }
    set table {}
    set ::compared [llength $block_rows]
    foreach row $block_rows {
        dict with row {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
            } else {
                set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
            }
            if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
                error "the model has no $side arc for $port"
            }
            set end [lindex $ends 0]
            set model [expr {1e9 * ($direction eq "input" ? [$end slack] : [$end data_arrival_time])}]
            set check [expr {$direction eq "input" ? ($side eq "max" ? "setup slack" : "hold slack")
                : ($side eq "max" ? "late arrival" : "early arrival")}]
            set pessimism [expr {1000.0 * ($direction eq "output" && $side eq "max" ? $model - $value : $value - $model)}]
            set within [expr {$pessimism >= 0.0 && $pessimism <= $tolerance_ps}]
            if {!$within} {
                lappend ::misses [format "%s %s %s by %.1f ps" $port $check \
                    [expr {$pessimism < 0.0 ? "optimistic" : "pessimistic"}] [expr {abs($pessimism)}]]
            }
            lappend table [format "%-13s %-14s %-14s %-5s %9.3f %9.3f %9.1f  %s" $interface $port $check $clock \
                $value $model $pessimism [expr {$within ? "ok" : "MISS"}]]
        }
    }

    puts [format "%-13s %-14s %-14s %-5s %9s %9s %9s" interface port check clock "block ns" "model ns" "pessimism"]
    foreach line $table {
        puts $line
    }
    puts "     Slack from the budget's arrival at an input, arrival after the clock edge at an output."
    puts "     Pessimism is the model's loss of slack against the block's, or how much later its late arrival"
    puts "     and earlier its early arrival are. It must lie between 0 and $tolerance_ps ps."
    dict for {clock reference} $block_references {
        dict with reference {
            puts [format "     %s budgets count from %s, %+.1f ps from the mean clock arrival at the %s corner" \
                $clock $pin [expr {1000 * ($arrival - $mean)}] $corner]
        }
    }
}

if {[catch {check $corner $tolerance_ps} error]} {
    puts "LIBERTY READBACK FAIL ($corner: $error)"
    exit 1
}
if {[llength $::misses]} {
    puts "LIBERTY READBACK FAIL ($corner: [llength $::misses] of $::compared outside 0 to $tolerance_ps ps,\
        first: [lindex $::misses 0])"
    exit 1
}
puts "LIBERTY READBACK PASS ($corner, never optimistic, at most $tolerance_ps ps pessimistic)"
