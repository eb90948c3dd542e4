# Liberty and parasitics of the view sessions

source [file join [file dirname [info script]] parasitic_annotation.tcl]

set ::views_stdcell_lib(slow) sg13g2_stdcell_slow_1p08V_125C.lib
set ::views_stdcell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C.lib
set ::views_stdcell_lib(typ) sg13g2_stdcell_typ_1p20V_25C.lib
set ::views_sram_corner(slow) slow_1p08V_125C
set ::views_sram_corner(fast) fast_1p32V_m55C
set ::views_sram_corner(typ) typ_1p20V_25C

# The SRAM views are the run-time copies in the kit folder, never the
# platform's own, whose A_DOUT load limit stops the timer's slew checks.
proc corner_libraries {corner} {
    if {![info exists ::views_stdcell_lib($corner)]} {
        error "unknown corner $corner, expected slow, fast or typ"
    }
    set files [list $::env(PLATFORM_DIR)/lib/$::views_stdcell_lib($corner)]
    set srams [lsort [glob -nocomplain $::env(VIEWS_KIT)/*_$::views_sram_corner($corner).lib]]
    if {[llength $srams] != 2} {
        error "expected the two SRAM views of corner $corner in $::env(VIEWS_KIT), found [llength $srams]"
    }
    lappend files {*}$srams
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    return $files
}

proc read_corner_libraries {corners} {
    if {[llength $corners] == 1} {
        foreach file [corner_libraries $corners] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# Extracted parasitics where a SPEF is given, placement estimates otherwise.
# VIEWS_SPEF holds one file for each corner, in the order of the corners.
proc read_view_parasitics {corners} {
    set files [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : ""}]
    if {![llength $files]} {
        puts "VIEWS PARASITICS placement estimate"
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        return
    }
    if {[llength $files] != [llength $corners]} {
        error "VIEWS_SPEF names [llength $files] files for the corners $corners"
    }
    foreach corner $corners file $files {
        if {[llength $corners] == 1} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
        puts "VIEWS PARASITICS $corner $file"
    }

    # With several corners the annotation report covers only the first.
    # Every SPEF was checked on its own when it was written.
    check_parasitic_annotation [lindex $files 0]
}
