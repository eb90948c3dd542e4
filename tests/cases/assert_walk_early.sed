# file: rtl/cwe_sequencer.sv
# The next vector is taken one cycle before the last cycle of the walk, so the
# walk starts while the last entry of the one before is in stage 5;
# walk_parity must fire.
s/walk_cycle >= 7'(WALK_CYCLES - 2)/walk_cycle >= 7'(WALK_CYCLES - 3)/
