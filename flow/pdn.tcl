# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]

# Core grid
# TopMetal1 straps are the block's supply pins. The chip feeds each rail at
# five points on y = H/2, at x = (i + 0.5) W/5 with VDD 10 um west and VSS
# 10 um east of each centre, so eight strap pairs fit between two centres
# and a pair sits under every centre.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

set top_width $::env(CWE_TM1_WIDTH)
set top_pitch [expr {$die_width / 5.0 / $::env(CWE_TM1_PAIRS_PER_FEED)}]
set first_vdd [expr {$die_width / 10.0 - 10.0}]
while {$first_vdd - $top_pitch - $top_width / 2 > $core_llx} {
    set first_vdd [expr {$first_vdd - $top_pitch}]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing [expr {20.0 - $top_width}] \
    -pitch [format %.3f $top_pitch] -offset [format %.3f [expr {$first_vdd - $core_llx}]] \
    -starts_with POWER

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# Each SRAM has VSS! as full-height Metal4 columns, VDD! columns over the
# lower 38.8 um and VDDARRAY! columns from 45.5 um to the top edge (R0).
# Metal5 straps cross them east-west and meet the TopMetal1 straps above.
# A pitch of 21 um from 5 um puts a VDD strap across both column sets of the
# 64.36 um macro in R0 and MX alike (VDD at 5, 26 and 47 um).
# They stay over the SRAMs: in the core grid, pdngen could not close the
# channels between the columns, and the logic keeps Metal5 for signals.
define_pdn_grid -macro -name sram -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set metal5_width $::env(CWE_M5_WIDTH)
set metal5_pitch $::env(CWE_M5_PITCH)
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width \
    -spacing [expr {$metal5_pitch / 2 - $metal5_width}] -pitch $metal5_pitch \
    -offset $::env(CWE_M5_OFFSET) -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
