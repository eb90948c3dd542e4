# file: rtl/cwe_prefix_adder.sv
# The carry tree starts its upper levels at span 16, so no window of eight bits is joined to the one below it; every adder proof must find a counterexample.
s/for (int span = 8; span < WIDTH/for (int span = 16; span < WIDTH/
