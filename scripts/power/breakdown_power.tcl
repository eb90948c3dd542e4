# Power of every instance in one workload window

# The window itself is read and reported by the window script, so that the
# breakdown sees exactly the annotation that the window figures rest on.
source [file join [file dirname [info script]] window_power.tcl]

# Internal, switching and leakage by instance
set rows [open $::env(BREAKDOWN_POWER) w]
set count 0
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} {
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    puts $rows [format "%s\t%.6e\t%.6e\t%.6e" [[sta::sta_to_db_inst $inst] getName] \
        $internal $switching $leakage]
    incr count
}
close $rows

puts "BREAKDOWN POWER $count"
