# file: rtl/cwe_clock_gate.sv
# The test pin of every gate takes test_mode inverted, so every region gate
# is open in functional use (mutant 20 of the sign-off draw, there on lane 0's
# gate alone); the window check must find the gates open in the idle window.
s/\.SCE (test_mode)/.SCE (!test_mode)/
