# LEF abstract with the supply pins on TopMetal1

read_db $::env(VIEWS_DB)

set lef $::env(VIEWS_OUT).partial
write_abstract_lef -bloat_occupied_layers $lef

# Pins as written
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set pin ""
set in_port 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set pin_layers($pin) {}
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
        set pin_use($pin) $use
    } elseif {$pin ne "" && [regexp {^\s*PORT\s*$} $line]} {
        set in_port 1
    } elseif {$in_port && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        lappend pin_layers($pin) $layer
    } elseif {$in_port && [regexp {^\s*END\s*$} $line]} {
        set in_port 0
    } elseif {$pin ne "" && [regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*$" $line]} {
        set pin ""
    }
}

set block [ord::get_db_block]
set faults {}
set supplies 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![info exists pin_layers($name)] || ![llength $pin_layers($name)]} {
        lappend faults "$name has no pin shape"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        if {[lsort -unique $pin_layers($name)] ne "TopMetal1"} {
            lappend faults "$name on [lsort -unique $pin_layers($name)]"
        }
        if {![info exists pin_use($name)] || $pin_use($name) ni {POWER GROUND}} {
            lappend faults "$name is not a supply pin in the LEF"
        }
    }
}
if {$supplies != 2} {
    lappend faults "$supplies supply pins, expected VDD and VSS"
}
if {[llength $faults]} {
    error "$lef: [llength $faults] faults: [lrange $faults 0 4]"
}
file rename -force $lef $::env(VIEWS_OUT)
puts "VIEWS LEF [array size pin_layers] pins, VDD and VSS on TopMetal1"
