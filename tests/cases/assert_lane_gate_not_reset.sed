# file: rtl/zeballos_cwe.sv
# Lane 0's region gate no longer sees the engine reset, so its enable
# flip-flop is never reset (mutant 22 of the sign-off draw); the reset check
# of the region enables must fire.
/begin : lane_region/,/^    end/s/\.reset_n     (engine_reset_n),/.reset_n     (lane == 0 ? 1'b1 : engine_reset_n),/
