# file: rtl/cwe_pixel_norm.sv
# The weight multiplicands take the gain register instead of its next value, so the first weight of a pixel whose gain arrives as the weight pass starts is scaled by the gain before; factor_real_selected must fire.
/^ *end else if (read_issue) begin$/,/^ *end else if (gain_issue) begin$/s/{3'b000, gain_next}/{3'b000, gain}/
