Factor latency in the model, four and two lanes
================================================

``python3 model/schedule.py`` counts the schedule of the specification cycle by
cycle, from the last sample handshake to ``wgt_valid && wgt_factor &&
wgt_last`` with ``wgt_ready`` high. It was run at commit fdd7e10, before any
lane or sequencer RTL existed, to settle ``LANES``.

=================================  ===========  ===========
step                               four lanes   two lanes
=================================  ===========  ===========
prescan walk and drain             73           73
exponent pass                      6            6
16 columns                         635          1,051
EMIT turnaround                    1            1
EMIT reads, in lock step           40           74
EMIT pipeline and output register  7            7
total                              760          1,210
=================================  ===========  ===========

Four lanes leave 170 cycles of the 930-cycle budget and 240 of the 1,000-cycle
requirement. Two lanes miss both, because each lane then runs two lanes' tasks
through one multiplier and every column becomes work-bound (32 to 89 cycles a
column). ``LANES`` is therefore 4, whatever the cell count, and the RTL stops
at elaboration for any other value.

At four lanes the columns take 19 cycles (column 0) to 57 (column 15). The
early columns are bound by the pivot chain (pivot sum, rsqrt, scale of entry
(k+1, k)), the late ones by the M tasks, which grow as k(k+1)/2. The busiest
lane moves between lanes 3, 1 and 0 from column to column, and every lane makes
362 to 378 reads and 64 scales over the factor.

The count rests on the pipeline latencies named at the top of the script
(result three cycles after the last read, rsqrt in eight, scale written three
cycles after issue, seven cycles from the last EMIT read to the output
register). The RTL's own figure is measured by the testbench and recorded in
the run table.

Update after the lane was pipelined
-----------------------------------

The lane gained operand registers and a combine stage, so an accumulator is
complete five cycles after its last read instead of three, and the EMIT
conversion takes three stages. With those two latencies changed in
``model/schedule.py`` the model counts 788 cycles at four lanes (1,234 at
two). The testbench's workload run measures 813 on the RTL. The 25 cycles
between them are the later walk (reads from cycle 4 of the walk), the X_k
store three cycles after each column barrier and the longer EMIT row end,
which the model does not follow cycle by cycle.
