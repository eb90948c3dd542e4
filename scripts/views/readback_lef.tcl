# LEF abstract read back against the fixed outline and the pin plan

source [file join [file dirname [info script]] judge.tcl]

set lef $::env(VIEWS_LEF)
set settings_file [expr {[info exists ::env(READBACK_SETTINGS)] ? $::env(READBACK_SETTINGS) : "flow/config.mk"}]

proc stop {message} {
    puts "LEF READBACK FAIL ($message)"
    exit 1
}

# Area of box (x0 y0 x1 y1) that the boxes leave uncovered, taken slab by slab
# between the x edges of the boxes.
proc uncovered_area {box boxes} {
    lassign $box x0 y0 x1 y1
    set edges [list $x0 $x1]
    foreach other $boxes {
        foreach x [list [lindex $other 0] [lindex $other 2]] {
            if {$x > $x0 && $x < $x1} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach other $boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$ox0 <= $left && $ox1 >= $right && $oy1 > $y0 && $oy0 < $y1} {
                lappend spans [list [expr {max($oy0, $y0)}] [expr {min($oy1, $y1)}]]
            }
        }
        set covered 0.0
        set reach $y0
        foreach span [lsort -real -index 0 $spans] {
            lassign $span low high
            if {$high > $reach} {
                set covered [expr {$covered + $high - max($low, $reach)}]
                set reach $high
            }
        }
        set area [expr {$area + ($right - $left) * ($y1 - $y0 - $covered)}]
    }
    return $area
}

# Outline settings
if {![file readable $settings_file]} {
    stop "cannot read $settings_file"
}
set handle [open $settings_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(CWE_DIE_AREA|CWE_CORE_AREA)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        set setting($name) $value
    }
}
close $handle
foreach name {CWE_DIE_AREA CWE_CORE_AREA} {
    if {![info exists setting($name)] || [llength $setting($name)] != 4} {
        stop "setting $name is missing from $settings_file"
    }
}
foreach file [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $lef] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

proc check {lef} {
    upvar #0 setting setting

    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $lef
    set master [[ord::get_db] findMaster zeballos_cwe]
    if {$master eq "NULL"} {
        error "no macro zeballos_cwe in $lef"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # Size against the fixed die
    lassign $setting(CWE_DIE_AREA) die_x0 die_y0 die_x1 die_y1
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    judge [expr {abs($width - ($die_x1 - $die_x0)) < 0.0005 && abs($height - ($die_y1 - $die_y0)) < 0.0005}] \
        [format "macro %.3f x %.3f um, die %s" $width $height $setting(CWE_DIE_AREA)]

    # Pin plan
    # South: per coil its 32 sample bits, then its 32 weight bits, the six
    # handshakes between coils 7 and 8, and the stream at the east end.
    set south {}
    for {set coil 0} {$coil < 16} {incr coil} {
        if {$coil == 8} {
            lappend south smp_valid smp_ready wgt_valid wgt_ready wgt_factor wgt_last
        }
        foreach bus {smp_data wgt_data} {
            for {set bit [expr {32 * $coil}]} {$bit < 32 * $coil + 32} {incr bit} {
                lappend south "$bus\[$bit\]"
            }
        }
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend south "sens_tdata\[$bit\]"
    }
    lappend south sens_tvalid sens_tready sens_tlast

    # West: register bus, clocks, resets and test pins
    set west {clk hclk rst_n hresetn test_mode scan_en hsel hwrite hready hreadyout hresp irq}
    foreach {bus width} {scan_in 10 scan_out 10 htrans 2 hsize 3 haddr 12 hwdata 32 hrdata 32} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend west "$bus\[$bit\]"
        }
    }

    foreach name $south {
        set side($name) south
    }
    foreach name $west {
        set side($name) west
    }
    set layer(south) Metal2
    set layer(west) Metal3

    # Signal pins
    set unknown {}
    set shapeless {}
    set wrong_layer {}
    set off_edge {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes $box
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies $mterm
            continue
        }
        if {![info exists side($name)]} {
            lappend unknown $name
            continue
        }
        set seen($name) 1
        if {![llength $boxes]} {
            lappend shapeless $name
            continue
        }
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $layer($side($name))} {
                lappend wrong_layer "$name on [[$box getTechLayer] getName]"
            }
            if {$side($name) eq "south" ? [$box yMin] != 0 : [$box xMin] != 0} {
                lappend off_edge $name
            }
        }
        set position($name) [expr {$side($name) eq "south" ? [[lindex $boxes 0] xMin] : [[lindex $boxes 0] yMin]}]
    }
    set missing {}
    foreach name [concat $south $west] {
        if {![info exists seen($name)]} {
            lappend missing $name
        }
    }
    judge [expr {![llength $missing]}] \
        "[llength $south] south and [llength $west] west pins of the plan, [llength $missing] missing[listed $missing]"
    judge [expr {![llength $unknown]}] "[llength $unknown] signal pins outside the pin plan[listed $unknown]"
    judge [expr {![llength $shapeless]}] "[llength $shapeless] signal pins without a shape[listed $shapeless]"
    judge [expr {![llength $wrong_layer]}] "south pins on $layer(south) and west pins on $layer(west),\
        [llength $wrong_layer] shapes elsewhere[listed $wrong_layer]"
    judge [expr {![llength $off_edge]}] \
        "every signal pin on the die edge of its side, [llength $off_edge] off it[listed $off_edge]"

    set previous ""
    set out_of_order {}
    foreach name $south {
        if {![info exists position($name)]} {
            continue
        }
        if {$previous ne "" && $position($name) <= $previous} {
            lappend out_of_order $name
        }
        set previous $position($name)
    }
    judge [expr {![llength $out_of_order]}] "south pins in the combiner's order from west to east,\
        [llength $out_of_order] out of order[listed $out_of_order]"

    # Supply pins
    set supply_misses {}
    set names {}
    foreach mterm $supplies {
        lappend names "[$mterm getName] [$mterm getSigType]"
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend supply_misses "[$mterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    judge [expr {[lsort $names] eq {{VDD POWER} {VSS GROUND}} && ![llength $supply_misses]}] \
        "supply pins [join [lsort $names] {, }] on TopMetal1 only,\
        [llength $supply_misses] shapes elsewhere[listed $supply_misses]"

    # Obstructions
    # Every cell, macro and signal wire of the block lies in the core, so
    # each routing layer's obstruction must cover it.
    foreach box [$master getObstructions] {
        set corners {}
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            lappend corners [expr {double($value) / $dbu}]
        }
        lappend obstruction([[$box getTechLayer] getName]) $corners
    }
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set boxes [expr {[info exists obstruction($name)] ? $obstruction($name) : {}}]
        set open [uncovered_area $setting(CWE_CORE_AREA) $boxes]
        judge [expr {$open < 0.0001}] [format "obstruction on %s covers the core, %.3f um2 open (%d boxes)" \
            $name $open [llength $boxes]]
    }
    judge [expr {![info exists obstruction(TopMetal2)]}] "no obstruction on TopMetal2"
    puts "     obstructions on [lsort [array names obstruction]]"
}

if {[catch {check $lef} error]} {
    stop $error
}
if {[llength $::misses]} {
    puts "LEF READBACK FAIL ([llength $::misses] misses, first: [lindex $::misses 0])"
    exit 1
}
puts "LEF READBACK PASS"
