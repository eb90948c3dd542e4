# file: rtl/cwe_lane.sv
# walk_address[0] loads on the enable of the three moves, so a vector taken one
# cycle late moves walk_address[3] while the last entry of the walk before
# still needs it; the nominal run, whose vectors come 0 to 3 cycles late, must
# fail on a factor row.
/^ *walk_address\[0\] <= entry_address;$/d
s/if (walk_stage\[2\] || walk_stage\[4\] || walk_stage\[6\]) begin/if (walk_mux || walk_stage[2] || walk_stage[4] || walk_stage[6]) begin\
            walk_address[0] <= entry_address;/
