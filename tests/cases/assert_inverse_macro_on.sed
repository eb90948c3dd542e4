# file: rtl/cwe_lane.sv
# Inverse macro enable pin tied high at the wrapper while inverse_active stays as designed; only the macro pin check of cwe_power_checks can fire.
s/^\( *\.enable *\)(inverse_access),/\1(1'b1),/
