# file: rtl/cwe_pixel_norm.sv
# The weight pass starts whether or not the weight port can take the pixel, so weights are offered while weight_ready is low; the unit bench must fail on a weight offered while weight_ready was low.
s/^\( *assign output_start = .*\) && weight_ready;$/\1;/
