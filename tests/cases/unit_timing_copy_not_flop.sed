# file: rtl/cwe_pixel_norm.sv
# The lane sum, which is combinational, carries keep_copy, so the unit timing script must stop on a marked variable that drives no flop.
s/^    logic \[35:0\] lane_real;$/    (* keep_copy *) logic [35:0] lane_real;/
