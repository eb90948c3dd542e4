# Zeballos-CWE timing constraints for the func, shift and mbist modes

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The flow reads this file without
# it, and then gets func timing with test_mode and scan_en left free, so that
# shift paths are repaired for hold together with the functional ones.
if {[info exists ::SIGNOFF_MODE]} {
    set cwe_mode $::SIGNOFF_MODE
    set cwe_test_free 0
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set cwe_mode $::env(SIGNOFF_MODE)
    set cwe_test_free 0
} else {
    set cwe_mode func
    set cwe_test_free 1
}

switch -- $cwe_mode {
    func -
    mbist {
        set cwe_clk_period 7.35
        set cwe_hclk_period 20.0
    }
    shift {
        set cwe_clk_period 40.0
        set cwe_hclk_period 40.0
    }
    default {
        error "zeballos_cwe.sdc: unknown mode $cwe_mode"
    }
}

# Clocks
create_clock -name clk -period $cwe_clk_period [get_ports clk]
create_clock -name hclk -period $cwe_hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set cwe_clock_ports [get_ports {clk hclk}]
set cwe_data_inputs [get_ports {smp_data[*] smp_valid wgt_ready sens_tdata[*] sens_tvalid sens_tlast
    hsel haddr[*] htrans[*] hwrite hsize[*] hready hwdata[*] rst_n hresetn test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $cwe_clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $cwe_data_inputs

# Test pins
if {!$cwe_test_free} {
    if {$cwe_mode eq "shift"} {
        # Shift mode: every clock gate transparent and every scan mux on its scan input.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Functional and BIST modes: test logic held off so that only mission paths are timed.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
}

set_load 0.020 [all_outputs]

# Port budgets
# Each budget counts from the mean clock arrival at the port registers.
set cwe_at_clk [at_mean_arrival clk]
set cwe_at_hclk [at_mean_arrival hclk]

proc cwe_input_budget {reference max min ports {add ""}} {
    set_input_delay {*}$reference -max $max {*}$add $ports
    set_input_delay {*}$reference -min $min {*}$add $ports
}

proc cwe_output_budget {reference max min ports} {
    set_output_delay {*}$reference -max $max $ports
    set_output_delay {*}$reference -min $min $ports
}

# Test port groups
set cwe_scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set cwe_scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set cwe_test_controls [get_ports {test_mode scan_en}]

if {$cwe_mode eq "shift"} {
    set cwe_shift_budget [expr {0.25 * $cwe_clk_period}]
    set cwe_hresetn_budget $cwe_shift_budget

    # Sample, weight and stream buses
    cwe_input_budget $cwe_at_clk $cwe_shift_budget 0.0 [get_ports {smp_data[*] smp_valid wgt_ready}]
    cwe_output_budget $cwe_at_clk $cwe_shift_budget 0.0 [get_ports {smp_ready wgt_data[*] wgt_valid wgt_factor wgt_last}]
    cwe_input_budget $cwe_at_clk $cwe_shift_budget 0.0 [get_ports {sens_tdata[*] sens_tvalid sens_tlast}]
    cwe_output_budget $cwe_at_clk $cwe_shift_budget 0.0 [get_ports sens_tready]

    # Register bus
    cwe_input_budget $cwe_at_hclk $cwe_shift_budget 0.0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*]
        hready hwdata[*] hresetn}]
    cwe_output_budget $cwe_at_hclk $cwe_shift_budget 0.0 [get_ports {hreadyout hresp hrdata[*] irq}]

    # Scan chains, nine on clk and chain 9 on hclk
    cwe_input_budget $cwe_at_clk $cwe_shift_budget 0.0 $cwe_scan_in_clk
    cwe_output_budget $cwe_at_clk $cwe_shift_budget 0.0 $cwe_scan_out_clk
    cwe_input_budget $cwe_at_hclk $cwe_shift_budget 0.0 [get_ports {scan_in[9]}]
    cwe_output_budget $cwe_at_hclk $cwe_shift_budget 0.0 [get_ports {scan_out[9]}]
    cwe_input_budget $cwe_at_clk $cwe_shift_budget 0.0 $cwe_test_controls
    cwe_input_budget $cwe_at_hclk $cwe_shift_budget 0.0 $cwe_test_controls -add_delay
} else {
    # The flow repairs the shift mode's hold with these constraints too, and
    # in shift the data inputs have no minimum delay, so the flow takes none
    # (release run 15 missed hold by 33 ps in shift at smp_data[127]).
    set cwe_input_min [expr {$cwe_test_free ? 0.0 : 0.1}]

    # Sample and weight buses
    cwe_input_budget $cwe_at_clk 3.3 $cwe_input_min [get_ports {smp_data[*] smp_valid wgt_ready}]
    cwe_output_budget $cwe_at_clk 2.9 0.0 [get_ports {smp_ready wgt_data[*] wgt_valid wgt_factor wgt_last}]

    # Sensitivity stream
    cwe_input_budget $cwe_at_clk 4.0 $cwe_input_min [get_ports {sens_tdata[*] sens_tvalid sens_tlast}]
    cwe_output_budget $cwe_at_clk 4.0 0.0 [get_ports sens_tready]

    # Register bus, hresetn included because it is released on an hclk edge
    set cwe_hresetn_budget 10.0
    cwe_input_budget $cwe_at_hclk 10.0 $cwe_input_min [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*]
        hready hwdata[*] hresetn}]
    cwe_output_budget $cwe_at_hclk 10.0 0.0 [get_ports {hreadyout hresp hrdata[*] irq}]

    # Scan and test pins at a quarter of their clock
    cwe_input_budget $cwe_at_clk [expr {0.25 * $cwe_clk_period}] 0.0 $cwe_scan_in_clk
    cwe_output_budget $cwe_at_clk [expr {0.25 * $cwe_clk_period}] 0.0 $cwe_scan_out_clk
    cwe_input_budget $cwe_at_hclk [expr {0.25 * $cwe_hclk_period}] 0.0 [get_ports {scan_in[9]}]
    cwe_output_budget $cwe_at_hclk [expr {0.25 * $cwe_hclk_period}] 0.0 [get_ports {scan_out[9]}]
    cwe_input_budget $cwe_at_clk [expr {0.25 * $cwe_clk_period}] 0.0 $cwe_test_controls
    cwe_input_budget $cwe_at_hclk [expr {0.25 * $cwe_hclk_period}] 0.0 $cwe_test_controls -add_delay
}

# Test controls in the flow
# With test_mode and scan_en free, the flow would time both against the
# 136 MHz clock, although they change only in test, where every clock runs
# at 40 ns. They are bounded to half that period here, so that their trees
# are still built and their hold is repaired. Sign-off times them in shift
# mode at the shift budget and holds them constant in the other modes.
if {$cwe_test_free} {
    set_max_delay 20.0 -from $cwe_test_controls
}

# Engine reset
# rst_n is asserted asynchronously and released through the engine's reset
# synchroniser (or its test bypass). It carries the usual quarter-period
# budget against clk so that no input is left without a delay, and its
# assertion must reach every clear pin within one clk period. After the tree
# the budget counts from the mean clock arrival, so the bound keeps the clock
# latency at both ends. With -ignore_clock_latency the port's arrival would
# still carry the launch latency.
cwe_input_budget $cwe_at_clk [expr {0.25 * $cwe_clk_period}] 0.0 [get_ports rst_n]
set_max_delay $cwe_clk_period -from [get_ports rst_n]
# Its release reaches only the synchroniser, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# clk and hclk are asynchronous. Every crossing goes through a two-stage
# synchroniser or a handshake whose data is held until the other side has
# seen the request, so only the skew between the bits of one crossing
# matters. The bound keeps that skew under one clk period.
set_max_delay $cwe_clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $cwe_clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn also reaches the engine's view of the bus reset, a synchroniser on
# clk. Its arrival there still carries the register bus budget against hclk,
# so that crossing gets the budget plus one clk period.
set_max_delay [expr {$cwe_hresetn_budget + $cwe_clk_period}] -ignore_clock_latency \
    -from [get_ports hresetn] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks, and the synchronisers absorb any early arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
