# file: rtl/cwe_sequencer.sv
# Lane 2's phase copy takes lane_phase instead of its next value, so it lags
# one cycle behind every phase change; lane_copies_equal must fire.
s/phase_copy <= lane_phase_next;/phase_copy <= lane == 2 ? lane_phase : lane_phase_next;/
