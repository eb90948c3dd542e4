# Setup repair after placement

# The placer's own repair buffers nets for slew, capacitance and fanout only,
# in chains of small buffers that took up to 2.9 ns on the lanes' select
# nets. Setup is repaired here with the clock still ideal, by the moves that
# the repair after the tree uses (sizing, buffer removal, pin swaps, cloning
# and load splitting). Logic is never restructured, and hold waits for the
# tree. Detailed placement legalises the changed cells afterwards.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup
report_worst_slack -max
report_tns
