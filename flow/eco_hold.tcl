# Routed-database ECO, hold session: hold repair on the extraction of the
# first session's route, the displacement check, a second incremental route
# with the antenna rounds, and fill. Runs in the ECO variant and writes its
# 5_route.odb, which the finish stage takes.

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_steps.tcl
load_design eco_route.odb eco_route.sdc
set_propagated_clock [all_clocks]

set out_dir $::env(CWE_ECO_RESULTS)
set report_dir $::env(CWE_ECO_REPORTS)
set displacement_report $report_dir/eco_displacement.rpt

# Extraction of the first route, at each corner
# It holds the wires of the moved leaf clock buffers and of every rerouted
# net. The constraints have no generated clock, so loading both corners
# mixes no clock latency between them.
eco_read_corners $out_dir/eco_route.spef
set ::eco_before [eco_cells]
global_route -start_incremental

# Hold repair
# Hold repair may not take setup slack: with -allow_setup_violations it put
# four delay cells of 0.7 ns into the pixel norm's partial sums, and setup
# fell from -2.72 to -3.21 ns after the reroute.
puts "ECO parasitics: hold repair sees the extracted wires of eco_route.spef, scaled\
for each corner; nets that it adds have no extracted wires (EST-0027, wire load models)"
repair_timing -hold -hold_margin $::env(CWE_ECO_HOLD_MARGIN) -verbose
# Endpoints that the repair leaves under its margin get a delay cell of
# their own
eco_hold_fallback $::env(CWE_ECO_HOLD_MARGIN) $::env(CWE_ECO_HOLD_FALLBACK_RESERVE) $report_dir/eco_hold_fallback.rpt

# Displacement check
# A delay cell that lands far from its load adds wire delay to a path that
# needs delay, and only that path's setup slack can suffer, so its bound is
# CWE_ECO_MAX_HOLD_DISPLACEMENT (60 um), still under the 84 um across a 64x64
# bank and its keep-outs. At 30 um the bound removed 15 of 247 delay cells on
# release run 5, and two SRAM data inputs that they served missed hold at the
# fast corner.
set removed_nets [eco_legalise hold $::eco_before $displacement_report \
    $::env(CWE_ECO_MAX_HOLD_DISPLACEMENT)]

eco_route "hold route" $::eco_before $removed_nets $::env(CWE_ECO_ANTENNA_ROUNDS)
check_antennas -report_file $report_dir/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $out_dir/5_route.odb
write_sdc -no_timestamp $out_dir/5_route.sdc

# Reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/eco_after.spef
file delete $::env(DESIGN_NAME).totCap
eco_read_corners $out_dir/eco_after.spef
set final [eco_figures "after the hold route and fill (extracted, eco_after.spef)"]

# Slack by corner beside the flow's
# Sign-off extracts again, so the ECO's last figures are on the flow's
# extraction, scaled as sign-off scales its own, and show what is left.
set stages [dict create]
set source [open $report_dir/eco_figures.txt r]
foreach line [split [read $source] "\n"] {
    if {[llength $line] == 3} {
        dict set stages {*}$line
    }
}
close $source
dict set stages eco $final
set table [open $report_dir/eco_slack.rpt w]
puts $table [format "%-18s %14s %14s %14s" figure flow "first route" ECO]
foreach key [dict keys $final] {
    puts $table [format "%-18s %14s %14s %14s" $key [dict get $stages flow $key] \
        [dict get $stages route $key] [dict get $stages eco $key]]
}
close $table
puts "ECO slack by corner, from $report_dir/eco_slack.rpt"
puts [exec cat $report_dir/eco_slack.rpt]
