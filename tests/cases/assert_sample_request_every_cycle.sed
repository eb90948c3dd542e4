# file: rtl/cwe_lane.sv
# The lane asks for a sample in every cycle of a walk, so requests meet the
# cycle in which cwe_operands loads the next select; sample_select_ready must
# fire.
s/assign walk_mux = walk_start || (walk_active \&\& !walk_odd);/assign walk_mux = walk_start || walk_active;/
