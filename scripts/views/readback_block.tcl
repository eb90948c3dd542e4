# Block timing of one input and one output path of each interface at one corner

source [file join [file dirname [info script]] libraries.tcl]

set corner $::env(VIEWS_CORNER)
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design zeballos_cwe
read_spef $::env(VIEWS_SPEF)
check_parasitic_annotation $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_FUNC_SDC)

# Compared ports
# Each input is compared by its slack to the worst register behind it, with
# the budget's arrival at the port. Each output is compared by its arrival
# after the clock edge at the clock port, from the worst register before it.
set compared {
    {register bus} input hsel
    {register bus} output {hrdata[0]}
    {sample port} input {smp_data[0]}
    {sample port} output smp_ready
    {stream port} input {sens_tdata[0]}
    {stream port} output sens_tready
    {weight port} input wgt_ready
    {weight port} output {wgt_data[0]}
    {test port} input {scan_in[0]}
    {test port} output {scan_out[0]}
}

set rows {}
foreach {interface direction port} $compared {
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
        } else {
            set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        }
        if {[llength $ends] != 1} {
            error "no $side path [expr {$direction eq "input" ? "from" : "to"}] $port"
        }
        set end [lindex $ends 0]
        set start [[$end path] start_path]
        set value [expr {$direction eq "input" ? [$end slack] : [$end data_arrival_time]}]
        lappend rows [dict create interface $interface direction $direction port $port side $side \
            clock [get_full_name [$end target_clk]] value [expr {$value * 1e9}] \
            boundary [expr {[$start arrival] * 1e9}]]
    }
}

# Reference registers of the budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set handle [open $::env(VIEWS_FUNC_SDC)]
set text [read $handle]
close $handle
set references {}
foreach line [split $text "\n"] {
    if {[regexp {^set_input_delay .*get_clocks \{(\w+)\}.*-reference_pin \[get_pins \{([^\}]+)\}\]} $line \
            -> clock pin] && ![dict exists $references $clock]} {
        set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
        set arrival [lindex [dict values [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock]] 0]
        dict set references $clock [dict create pin $pin arrival [sta::time_sta_ui $arrival] \
            mean [mean_clock_arrival $clock]]
    }
}

set handle [open $::env(VIEWS_OUT).partial w]
puts $handle [list set block_corner $corner]
puts $handle [list set block_rows $rows]
puts $handle [list set block_references $references]
close $handle
file rename -force $::env(VIEWS_OUT).partial $::env(VIEWS_OUT)
puts "READBACK BLOCK $corner [llength $rows] paths"
