# file: rtl/cwe_pixel_norm.sv
# The imaginary operand register of the pixel norm loads in every cycle, IDLE and PRESCAN included; the operand hold check of cwe_power_checks must fire.
/^ *operand_imag <= read_entry\[35:18\];/d
s/^\( *\)operand_gain <= gain_issue;/&\n\1operand_imag <= read_entry[35:18];/
