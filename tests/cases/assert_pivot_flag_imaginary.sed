# file: rtl/cwe_lane.sv
# The lane's floor test reads the imaginary half of the sum, which is zero
# for a pivot, so every pivot is flagged as failed. The sequencer's
# pivot_test_unchanged fires first, in the cycle in which the lane's own
# check would.
s/assign pivot_floor_met = !high_sum_real\[23\] && (high_sum_real\[22:0\] != '0 || low_real\[23:16\]/assign pivot_floor_met = !high_sum_imag[23] \&\& (high_sum_imag[22:0] != '0 || low_imag[23:16]/
