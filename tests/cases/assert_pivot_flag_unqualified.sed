# file: rtl/cwe_lane.sv
# The flag follows the floor test of every sum, not only of a pivot. The
# sequencer reads it only with pivot_valid, so no port changes, and
# pivot_flag_matches_sum must fire.
s/pivot_accepted <= pivot_last && !flush && pivot_floor_met;/pivot_accepted <= pivot_floor_met;/
