# file: rtl/zeballos_cwe.sv
# The test pin of lane 0's region gate takes test_mode inverted, so the gate
# is transparent in functional use (mutant 23 of the sign-off draw); the
# region clock check must fire.
/begin : lane_region/,/^    end/s/\.test_mode   (test_mode),/.test_mode   (lane == 0 ? !test_mode : test_mode),/
