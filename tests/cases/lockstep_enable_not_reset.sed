# file: rtl/cwe_region_gate.sv
# The engine reset no longer sets the enable flip-flops, which keep loading
# their input (mutant 19 of the sign-off draw). The lockstep run does not
# fail on it, so it is run as a listed miss (Makefile, LOCKSTEP_MISSED_CASES).
/if (!reset_n) begin/,/end else begin/s/open_now <= 1'b1;/open_now <= open_next;/
