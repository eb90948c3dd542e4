# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]

proc pin_size {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set length [expr {max(2 * $width, [$layer getArea] / $width)}]
    set length [expr {ceil($length / 0.01) * 0.01}]
    return [list $width $length]
}

proc place_row {names layer side first step} {
    set size [pin_size $layer]
    set position $first
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            utl::error FLW 910 "port $name not found"
        }
        if {$side eq "south"} {
            set location [list [format %.3f $position] 0]
        } else {
            set location [list 0 [format %.3f $position]]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# South edge
# The combiner's order from west to east: per coil its 32 sample bits, then
# its 32 weight bits. The handshakes sit between coils 7 and 8, and the
# stream takes the east end.
set south {}
for {set coil 0} {$coil < 16} {incr coil} {
    if {$coil == 8} {
        lappend south smp_valid smp_ready wgt_valid wgt_ready wgt_factor wgt_last
    }
    foreach bus {smp_data wgt_data} {
        for {set bit 0} {$bit < 32} {incr bit} {
            lappend south "$bus\[[expr {32 * $coil + $bit}]\]"
        }
    }
}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend south "sens_tdata\[$bit\]"
}
lappend south sens_tvalid sens_tready sens_tlast

# Pins stand on the vertical tracks, spread evenly over the core's width.
set track 0.48
set south_step [expr {floor(($core_urx - $core_llx - 2 * $::env(CWE_PIN_CORNER)) \
    / ([llength $south] - 1) / $track) * $track}]
set south_span [expr {$south_step * ([llength $south] - 1)}]
set south_first [expr {round((($core_llx + $core_urx) / 2 - $south_span / 2) / $track) * $track}]
place_row $south Metal2 south $south_first $south_step

# West edge
# From the south strip upwards: scan, test and reset pins, the clocks, then
# the register bus, so that the clock roots and the register file sit under
# the west column next to their pins.
set west {}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west test_mode scan_en rst_n clk hresetn hclk hsel hwrite hready
foreach {bus width} {htrans 2 hsize 3 haddr 12 hwdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend west "$bus\[$bit\]"
    }
}
lappend west hreadyout hresp irq
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "hrdata\[$bit\]"
}

set west_step 2.52
set west_first [expr {ceil(($core_lly + $::env(CWE_SOUTH_STRIP)) / 0.42) * 0.42}]
place_row $west Metal3 west $west_first $west_step

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 911 "port [$bterm getName] has no place in the pin plan"
    }
    incr placed
}
puts "Placed $placed pins: [llength $south] south, [llength $west] west"
