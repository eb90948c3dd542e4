# SRAM read data captured at the macro pins

# Every A_DOUT pin is held to 64 fF at every corner. Its load is placed at
# the pin's x, in the first free row outside the macro's halo on the pin's
# side, and the capture register behind a mux follows it in the next rows,
# with any buffer between them. A load shared by the two facing banks of a
# tile pair goes to the middle of the channel between them. Detailed
# placement legalises them later.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(CWE_MACRO_HALO) * $dbu)}]
set one_load $::env(CWE_SRAM_CAPTURE_ONE_LOAD)
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

proc is_register {inst} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} {
            return [expr {![string match sg13g2_*lgcp_* [$master getName]]}]
        }
    }
    return 0
}

# The cells from a cell's output to the register that it feeds alone, through
# any buffers that global placement added, or "" if it feeds no register
proc chain_behind {inst} {
    set chain {}
    while {1} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
        if {$output eq ""} {
            return ""
        }
        set loads {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        if {[llength $loads] != 1} {
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        lappend chain $inst
        if {[is_register $inst]} {
            return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $chain : ""}]
        }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return ""
        }
    }
}

# Places a cell at x in the first of the rows (origins in y) where no
# cell placed here overlaps it, and returns that row's index.
proc place_in_rows {inst x rows} {
    global row_cells
    set width [[$inst getMaster] getWidth]
    set x [expr {$x - $width / 2}]
    set x [expr {$::core_llx + max(0, ($x - $::core_llx) / $::site_width) * $::site_width}]
    set chosen 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
        set y [lindex $rows $index]
        set free 1
        if {[info exists row_cells($y)]} {
            foreach span $row_cells($y) {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set chosen $index
            break
        }
    }
    set y [lindex $rows $chosen]
    lappend row_cells($y) [list $x [expr {$x + $width}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $chosen
}

set ::core_llx [$core xMin]
set ::site_width $site_width
array unset ::row_cells
set core_lly [$core yMin]

# A_DOUT nets by macro
set targets [dict create]
set second_loads 0
set report [open $::env(REPORTS_DIR)/sram_capture.txt w]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set name "[$macro getName]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            utl::error FLW 950 "$name is not connected"
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        if {[llength $loads] == 0} {
            utl::error FLW 951 "$name ([$net getName]) has no load"
        }
        if {$one_load && [llength $loads] > 1} {
            utl::error FLW 952 "$name ([$net getName]) has [llength $loads] loads, one is allowed"
        }

        # The capture register, or the cell in front of it
        set capture ""
        if {[llength $loads] == 1} {
            set capture [lindex $loads 0]
        } else {
            foreach load $loads {
                if {[is_register $load]} {
                    set capture $load
                }
            }
            if {$capture eq ""} {
                foreach load $loads {
                    if {[chain_behind $load] ne ""} {
                        set capture $load
                    }
                }
            }
            foreach load $loads {
                if {$load ne $capture} {
                    puts $report [format "second load  %-34s %-22s %s" $name \
                        [[$load getMaster] getName] [$load getName]]
                    incr second_loads
                }
            }
        }
        if {$capture eq ""} {
            puts $report [format "no capture   %-34s %d loads, none placed" $name [llength $loads]]
            continue
        }

        # Just outside the halo, on the pin's side
        lassign [$iterm getAvgXY] found pin_x pin_y
        set height [[$capture getMaster] getHeight]
        if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
            set edge [expr {[$box yMin] - $halo - $height}]
            set edge [expr {$core_lly + (($edge - $core_lly) / $row_height) * $row_height}]
            set step [expr {-$row_height}]
        } else {
            set edge [expr {[$box yMax] + $halo}]
            set edge [expr {$core_lly + (($edge - $core_lly + $row_height - 1) / $row_height) * $row_height}]
            set step $row_height
        }
        dict lappend targets $capture [list $pin_x $edge $step $name]
    }
}

# Each load once; a load that two macros share sits midway
set placed 0
set followers 0
foreach capture [dict keys $targets] {
    set pins [dict get $targets $capture]
    lassign [lindex $pins 0] x edge step
    if {[llength $pins] == 1} {
        set rows {}
        for {set k 0} {$k < 8} {incr k} {
            lappend rows [expr {$edge + $k * $step}]
        }
    } else {
        set low [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
        set high [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 1}]]
        set middle [expr {$core_lly + ((($low + $high) / 2 - $core_lly) / $row_height) * $row_height}]
        set rows [list $middle]
        for {set k 1} {$k < 5} {incr k} {
            lappend rows [expr {$middle - $k * $row_height}] [expr {$middle + $k * $row_height}]
        }
    }
    set row [place_in_rows $capture $x $rows]
    puts $report [format "placed       %-34s at %s" [$capture getName] [$capture getLocation]]
    incr placed
    if {![is_register $capture]} {
        set chain [chain_behind $capture]
        foreach cell $chain {
            set row [expr {$row + 1 + [place_in_rows $cell $x [lrange $rows [expr {$row + 1}] end]]}]
            puts $report [format "behind       %-34s at %s" [$cell getName] [$cell getLocation]]
        }
        if {[llength $chain] > 0} {
            incr followers
        }
    }
}

puts $report "$placed A_DOUT loads placed at their pins, $followers capture registers behind them, $second_loads second loads left in place"
close $report
puts "sram capture: $placed A_DOUT loads at their pins, $followers registers behind them, $second_loads second loads"

# Buffers that global placement pushed out of their lane go back into it
source [file join [file dirname [info script]] lane_buffers.tcl]

# Scan chains follow the new places
source [file join [file dirname [info script]] scan_stitch.tcl]
