# file: rtl/cwe_sequencer.sv
# The sequencer takes the floor flag of the neighbouring lane (0 with 1,
# 2 with 3), whose flag is clear when the pivot arrives; pivot_test_unchanged
# must fire.
s/pivot_passed = pivot_accepted\[lane\];/pivot_passed = pivot_accepted[lane ^ 1];/
