# file: rtl/cwe_region_gate.sv
# The engine reset clears the enable flip-flops, so the regions stop while the
# engine is held in reset and their registers without a reset keep stale
# values; the lockstep run must find a region register that differs from the
# ungated twin.
/if (!reset_n) begin/,/end else begin/s/open_now <= 1'b1;/open_now <= 1'b0;/
