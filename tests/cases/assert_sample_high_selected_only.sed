# file: rtl/cwe_operands.sv
# The high half loads only when the request selects one of its coils, so it
# keeps its old word when the select moves to the low half, and the bus
# carries the OR of two coils' words; sample_half_zero must fire.
s/sample_high\[lane\] <= high_word\[lane\];/if (|sample_select[lane][15:8]) sample_high[lane] <= high_word[lane];/
