# Setup and hold at one corner on a placed or routed database
#
# openroad -no_init -exit scripts/report_timing.tcl
# Environment: TIMING_ODB, TIMING_SDC, TIMING_CORNER (slow or fast),
# TIMING_PATHS (worst paths to print, default 10).

set corner $::env(TIMING_CORNER)
set platform /opt/orfs/flow/platforms/ihp-sg13g2
switch -- $corner {
    slow { set suffix slow_1p08V_125C; set sram_suffix slow_1p08V_125C }
    fast { set suffix fast_1p32V_m40C; set sram_suffix fast_1p32V_m55C }
    default { error "unknown corner $corner" }
}
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty build/flow/kit/${sram}_$sram_suffix.lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set paths [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}]
puts "corner $corner, [file tail $::env(TIMING_ODB)], placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
