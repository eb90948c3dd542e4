# Timing repair after the clock tree

source [file join [file dirname [info script]] clock_fanout.tcl]
source [file join [file dirname [info script]] clock_reach.tcl]

# The port budgets count from the mean clock arrival at the port registers,
# which is known only once the tree is built, so the SDC is read again here
# and the flow's own repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(CWE_SDC_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] sram_clock.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_clock.tcl]
estimate_parasitics -placement

# The tree moves clock gates to their registers, 1.9 mm for one gate of the
# weight port, and leaves the enable drivers where they were. Those enable
# nets are buffered again here before setup repair.
repair_design_helper
repair_timing_helper
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
