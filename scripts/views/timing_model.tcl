# Liberty timing model of one corner

source [file join [file dirname [info script]] libraries.tcl]

# One corner in the session, because with several loaded the fast model
# gets the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner
read_db $::env(VIEWS_DB)
read_view_parasitics $corner

# Functional constraints
# The model leaves the port drivers to the top level, so set_driving_cell
# is skipped while the SDC is read. Otherwise its delay goes into every arc.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]
# write_timing_model adds the source latency to every arc.
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
# Each view is written under a temporary name and renamed once its checks
# pass, so that make never takes a faulty view for a finished one.
set model $::env(VIEWS_OUT).partial
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Model as written
# Every port must be in it, at the corner's own supply voltage.
set handle [open $model]
set text [read $handle]
close $handle
set pins [regexp -all -inline {pin\("([^"]+)"\)} $text]
foreach {match name} $pins {
    set modelled($name) 1
}
set missing {}
set ports [[ord::get_db_block] getBTerms]
foreach bterm $ports {
    if {![info exists modelled([$bterm getName])]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "$model lacks [llength $missing] of [llength $ports] ports: [lrange $missing 0 4]"
}
set supply(slow) 1.08
set supply(fast) 1.32
set supply(typ) 1.2
if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage] || abs($voltage - $supply($corner)) > 0.001} {
    error "$model is not at the $corner corner's $supply($corner) V"
}

# Clock to wgt_valid at the smallest load, to compare the corners
if {![regexp {pin\("wgt_valid"\).*?cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([-\d.]+)[,"]} $text -> clock_to_output]} {
    error "$model has no clock-to-output arc on wgt_valid"
}
file rename -force $model $::env(VIEWS_OUT)
puts "VIEWS LIBERTY $corner [llength $ports] ports at $voltage V, clk to wgt_valid $clock_to_output ns"
