# file: rtl/cwe_region_control.sv
# The lane enable no longer follows walk_active, so the lanes close part way
# through a walk once the hold has run out; the lockstep run must find a lane
# register that differs from the ungated twin.
s/control_event || pixel_running || walk_active$/control_event || pixel_running/
