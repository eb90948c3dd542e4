ECO margins on one routed database
==================================

Release run 17's ECO ended at -0.45 ns on the flow's extraction, against
-0.27 ns for release run 16, and it used the larger margins of e592d38
(0.3 ns on setup, 25% on slew and capacitance). To separate the margins from
the database, the ECO's first session was run twice more on release run
17's routed database, each in a scratch clone of e592d38 with only the
margins changed, in a variant of its own and at four threads (release run
17's ECO had eight):

======================================  ================  ================  ================
figure (flow, slow corner)              release run 17    trial ``eco_a``   trial ``eco_b``
======================================  ================  ================  ================
slew and capacitance margins            25%               10%               10%
setup margin                            0.3 ns            0.3 ns            0.0 ns
buffers of repair_design                120               13                13
setup wire buffers                      76                100               65
changed cells legalised                 550               431               263
changes undone over 30 um               35                11                9
setup after the first session's route   -0.449 ns         -0.408 ns         -0.443 ns
TNS after it                            -13.82 ns         -12.59 ns         -12.00 ns
endpoints under 0 after it              64                66                66
capacitance pins after it               1                 0                 1
======================================  ================  ================  ================

The three settings end within 0.04 ns of each other. The larger margins
change how much the ECO touches, not how far it gets, so they are not why
release run 17's ECO ended worse than release run 16's: the paths that are
left on release run 17's database (the sequencer's broadcast into the lanes
and the rsqrt's operand select) are ones that sizing and swapping cannot
mend. The trials' hold sessions were still running when this record was
written, and neither trial was taken to the sign-off command, so the effect
of the margins on sign-off's capacitance count was not measured.
