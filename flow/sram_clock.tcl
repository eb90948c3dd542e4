# SRAM clock pins ahead of the registers

# The builder balances the SRAM clock pins to the registers with chains of
# delay buffers. Each SRAM is moved up its own chain until its clock leads
# by at most CWE_CTS_SRAM_EARLY at the slow corner, which the read paths
# gain and the address and write paths give up, and the delay buffers left
# without a load are removed. Only delaybuf_* cells are passed, so no SRAM
# leaves the branch of the tree that the builder gave it.

set block [ord::get_db_block]
set early $::env(CWE_CTS_SRAM_EARLY)
set moved 0
set removed 0
set lead_total 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set net [[$inst findITerm A_CLK] getNet]
    set pin_arrival [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
    set target $net
    set lead 0.0
    while {1} {
        set driver ""
        foreach iterm [$target getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
            break
        }
        set driver_lead [expr {$pin_arrival - [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
        if {$driver_lead > $early} {
            break
        }
        set target [[$driver findITerm A] getNet]
        set lead $driver_lead
    }
    if {$target eq $net} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            $iterm disconnect
            $iterm connect $target
        }
    }
    incr moved
    set lead_total [expr {$lead_total + $lead}]

    # Delay buffers left without a load
    while {1} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![string match delaybuf_* [$driver getName]]} {
            break
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
    }
}
puts [format "SRAM clocks: %d moved ahead by %.3f ns on average, %d delay buffers removed" \
    $moved [expr {$moved ? $lead_total / $moved : 0.0}] $removed]
