# file: rtl/cwe_pixel_norm.sv
# pixel_ready counts a buffer as free from read 2 of its weight pass instead of read 8, so a pixel committed then is written into the buffer before the pass has read it; the unit bench must fail on a weight of the pixel being finished.
s/release_soon = finish_state == FINISH_OUTPUT && read_count >= 4'd8;/release_soon = finish_state == FINISH_OUTPUT \&\& read_count >= 4'd2;/
