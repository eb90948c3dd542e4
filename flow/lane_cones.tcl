# Lane membership in the flat netlist
#
# Registers keep their hierarchical names, but ABC names the logic between
# them afresh. A lane's logic is therefore taken as its named cells and the
# cone of unnamed cells that ends at the lane's registers and banks, found
# backwards until a register, macro or port. A cell in the cones of several
# lanes is shared between them.

proc is_sequential {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pattern {sg13g2_df* sg13g2_sdf* sg13g2_dl* sg13g2_*lgcp*} {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

proc logic_cone {starts} {
    set seen [dict create]
    set queue $starts
    while {[llength $queue]} {
        set queue [lassign $queue inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                if {[is_sequential $source] || [dict exists $seen $source]} {
                    continue
                }
                dict set seen $source 1
                lappend queue $source
            }
        }
    }
    return [dict keys $seen]
}

# Returns a dict with the lane's banks, name prefix, named cells and cone
proc lane_cells {block lane} {
    set cov ""
    set inv ""
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[regexp "(^|\\W)lane_${lane}\\W.*cov_bank" $name]} { set cov $inst }
        if {[regexp "(^|\\W)lane_${lane}\\W.*inv_bank" $name]} { set inv $inst }
    }
    if {$cov eq "" || $inv eq ""} {
        utl::error FLW 902 "banks of lane $lane not found"
    }

    set cov_name [$cov getName]
    set inv_name [$inv getName]
    set common 0
    while {[string index $cov_name $common] eq [string index $inv_name $common]} {
        incr common
    }
    set prefix [string range $cov_name 0 [expr {$common - 1}]]

    set named {}
    set ends {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0} {
            continue
        }
        if {[is_sequential $inst]} {
            lappend ends $inst
        }
        if {![[$inst getMaster] isBlock]} {
            lappend named $inst
        }
    }
    set cone {}
    foreach inst [logic_cone $ends] {
        if {[string first $prefix [$inst getName]] != 0} {
            lappend cone $inst
        }
    }
    return [dict create cov $cov inv $inv prefix $prefix named $named cone $cone]
}
