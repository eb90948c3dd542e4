Power breakdown of release run 5's final netlist
================================================

We split the standard-cell power of the idle, prescan and full-load windows
of release run 5's routed database (a834820, ``6_final.odb`` of the flow
variant ``base``, no ECO) by kind of cell and by unit, to see which cells
carry the always-on power and which carry the prescan cost. Every figure
here is at the typical corner (1.2 V, 25 C) with the extracted wires and the
clock tree, and comes from the two runs below.

Runs
----

``power-final`` ran on the checkout at e21029d and ``power-breakdown`` at
3359c76, which adds the script. Their RTL, testbench and constraints are
those of a834820. Both took the database on the command line and two
threads::

   make power-final VIEWS_DB=<release run 5>/6_final.odb       # 23 min 39 s
   make power-breakdown VIEWS_DB=<release run 5>/6_final.odb   # 4 min 24 s

``power-final`` extracted its own typical SPEF into ``build/views``
(``VIEWS SPEF typ 138413 routed nets``), built the netlist in Verilator, ran the workload on them (``BENCH PASS``, 28,674 ``clk`` cycles,
factor latency 851 cycles) and reported the three windows with every pin
annotated::

   window        from ns      to ns   cells mW  macros mW   total mW  pins %
   idle            408.0     6408.0     45.025      0.613     45.638  100.00
   prescan        6567.0    22972.0    103.395     20.555    123.950  100.00
   full_load     75165.0   165129.0    161.956     17.966    179.922  100.00

   idle/full_load standard-cell power 27.8% (over 15%)
   prescan/full_load standard-cell power 63.8% (over 40%)
   POWER WINDOWS FAIL (idle 27.8% > 15%; prescan 63.8% > 40%)

``power-breakdown`` (``scripts/power/power_breakdown.py``) reads the same
database, SPEF and activity dumps. It runs the window script once more in
each window and then writes every instance's internal, switching and leakage
power. The kinds sum to the window script's figures within 0.001%::

   window idle: 45.0246 mW by kind, -0.000148 mW against the window script
   window prescan: 103.3953 mW by kind, -0.000129 mW against the window script
   window full_load: 161.9575 mW by kind, +0.001533 mW against the window script

The session totals of the breakdown equal those of the window script to the
last printed digit. The small rest is between the sum of ``instance_power``
over the instances and ``design_power`` in one session, mostly internal power
at full load. Its cause was not traced. The script fails when the sum is off
by more than 0.01%.

``make power-breakdown-cases`` then made the script fail twice, as it must::

   POWER BREAKDOWN FAIL (the rules cannot classify 1 of the cells, first: clock
   net clk reaches pin A of case_clock_and (sg13g2_and2_1), which no rule covers)
   POWER BREAKDOWN FAIL (idle: the kinds sum to 45.0246 mW, which does not match
   45.0698 mW of the window script)

The first case (``tests/cases/breakdown_clock_into_logic.tcl``) hangs a logic
cell on the ``clk`` port. The second (``tests/cases/breakdown_window_total.py``)
raises the window script's idle figure by 0.1%.

Rules
-----

Each cell gets its class from the kit's typical Liberty (flip-flop, latch,
clock gate, buffer, inverter, tie, no output, other logic), and a cell whose
master no Liberty view holds stops the script. ``clk`` and ``hclk`` are
followed from their ports through buffers, inverters and gates. A gate's
output counts one level down, and anything else that a clock net reaches
must be a register's or SRAM's clock pin, or the script stops.

* Clock tree above the gates: tree cells at level 0 and the gates. All 312
  gates are ``sg13g2_slgcp_1`` from the Yosys ``clockgate`` step and all sit
  on the free-running clock. No gate is behind another, and the RTL
  instantiates no unit gate.
* Clock tree below the gates: tree cells behind a gate.
* Registers on the free-running clock and gated registers: by the level of
  the clock pin. A register whose Yosys name carries an enabled cell type
  (``$_DFFE_``, ``$_SDFFE_``, ``$_SDFFCE_``) is counted as one with an enable.
* Hold buffers: ``hold<N>``, the names that the flow's hold repair gives
  (4,603 ``sg13g2_dlygate4sd3_1`` and one ``sg13g2_buf_1``).
* Other buffers: every other buffer off the tree (``place<N>``,
  ``fanout<N>``, ``input<N>``, ``output<N>``, ``wire<N>``, ``load_slew<N>``,
  ``max_cap<N>`` and the ten scan-out buffers).
* Logic: the rest, with the 17,096 tie cells.
* Fill and antenna cells: no output pin (656,566 ``sg13g2_fill_2``, 39,643
  ``sg13g2_fill_1``, 657 diodes; the database holds no decap cell).

A named cell takes its unit from the first part of its name, with the
synchronisers and the command handshake under ``crossings``. A gate takes
the units of the registers behind it. The unnamed cells (ABC's logic and the
flow's buffers) take the units of the named cells whose input cones hold
them, walked backwards through unnamed cells, as the flow's lane cones are.
A cell in no cone, such as an output buffer, takes the units of the cells
that drive it. A clock tree cell takes the units of its sinks. A cell with
more than one unit goes to ``shared clock`` or ``shared logic``, and
``rest`` holds the five unnamed tie cells and the fill cells.

By kind
-------

In mW and in % of full-load standard-cell power (161.956 mW). The clock tree
above the gates is split by its sinks: a buffer with an SRAM clock pin among
its sinks, else one with a gate among them, else one that drives only
free-running registers.

=============================================  =======  ============  =============  ============
kind                                           cells    idle          prescan        full load
=============================================  =======  ============  =============  ============
clock tree above the gates                       1,501  31.78 (19.6)   32.11 (19.8)  32.29 (19.9)
- buffers with an SRAM among their sinks           265    7.76 (4.8)     7.76 (4.8)    7.76 (4.8)
- other buffers with a gate among their sinks      319    9.17 (5.7)     9.17 (5.7)    9.17 (5.7)
- buffers with registers only                      605   14.21 (8.8)    14.21 (8.8)   14.21 (8.8)
- clock gates                                      312    0.65 (0.4)     0.97 (0.6)    1.15 (0.7)
clock tree below the gates                       5,445    0.01 (0.0)    15.57 (9.6)  37.12 (22.9)
registers on the free-running clock              1,289    7.18 (4.4)     7.89 (4.9)    7.51 (4.6)
- with an enable in the RTL                        753    4.45 (2.7)     4.60 (2.8)    4.64 (2.9)
- without an enable                                536    2.74 (1.7)     3.29 (2.0)    2.87 (1.8)
gated registers                                 15,959    1.79 (1.1)   23.94 (14.8)  48.12 (29.7)
hold buffers                                     4,604    0.72 (0.4)     1.09 (0.7)    1.48 (0.9)
other buffers                                   18,550    3.52 (2.2)     8.82 (5.4)   14.61 (9.0)
logic                                           90,277    0.02 (0.0)    13.99 (8.6)  20.83 (12.9)
fill and antenna cells                         696,866          0.00           0.00          0.00
total                                          834,491  45.02 (27.8)  103.40 (63.8)  161.96 (100)
=============================================  =======  ============  =============  ============

Internal power is 70% of the idle figure (31.68 of 45.02 mW) and leakage
is under 0.04 mW in every window. The 428 ``delaybuf_*`` cells of the
tree's latency balancing, all ``sg13g2_buf_16``, take 11.78 mW in every
window, which is 26% of idle and 7.3% of full load. The 403 branch and leaf
buffers of the register root (``clkbuf_*_clk_regs``) take 12.54 mW.

By unit
-------

============  =======  ===========  ============  ============
unit          cells    idle         prescan       full load
============  =======  ===========  ============  ============
lane_0         20,532   3.56 (2.2)  17.90 (11.1)  24.24 (15.0)
lane_1         20,893   4.05 (2.5)  18.72 (11.6)  25.18 (15.5)
lane_2         20,528   3.71 (2.3)  18.34 (11.3)  24.62 (15.2)
lane_3         20,866   4.11 (2.5)  19.16 (11.8)  24.76 (15.3)
tile_store      5,652   2.47 (1.5)    2.48 (1.5)    3.30 (2.0)
sequencer       4,259   3.37 (2.1)    3.44 (2.1)    4.41 (2.7)
pixel_norm     15,325   0.83 (0.5)    0.85 (0.5)  23.38 (14.4)
row_buffer      6,671   0.35 (0.2)    0.36 (0.2)    1.78 (1.1)
rsqrt           7,098   0.22 (0.1)    0.22 (0.1)    0.70 (0.4)
weight_port     4,305   0.65 (0.4)    0.65 (0.4)    2.87 (1.8)
sample_port     2,061   4.23 (2.6)    0.19 (0.1)    4.25 (2.6)
stream_port       630   1.88 (1.2)    1.87 (1.2)    1.32 (0.8)
operands        4,740   0.14 (0.1)    3.17 (2.0)    4.67 (2.9)
regs (AHB)        357   0.20 (0.1)    0.21 (0.1)    0.21 (0.1)
mbist              75   0.11 (0.1)    0.11 (0.1)    0.11 (0.1)
crossings         272   0.48 (0.3)    0.48 (0.3)    0.48 (0.3)
shared clock      530  14.52 (9.0)   14.81 (9.1)   14.52 (9.0)
shared logic    2,826   0.14 (0.1)    0.43 (0.3)    1.19 (0.7)
rest          696,871         0.00          0.00          0.00
============  =======  ===========  ============  ============

``build/power/breakdown/breakdown.txt`` also holds the unit by kind tables of
each window, the clock tree and free-running registers of each unit by
part, and the tree cells by name.

Always-on power
---------------

Idle is 45.02 mW, 27.8% of full load. With every gate closed (the tree below
the gates takes 0.01 mW and the logic 0.02 mW), almost all of it is clocking
that never stops:

* the tree above the gates, 31.78 mW: 14.21 mW of buffers that drive only
  the 1,289 free-running registers, 9.17 mW on the way to the gates,
  7.76 mW on the way to the SRAMs and 0.65 mW in the gates;
* the free-running registers, 7.18 mW, of which 4.45 mW are in registers
  whose Yosys cell type has an enable but that no gate serves (why
  ``clockgate`` left each of them was not checked);
* 6.00 mW at the sample and stream ports, where the testbench drives random
  data on both buses while ``smp_valid`` and ``sens_tvalid`` are low. It
  reaches the input and placement buffers (3.50 mW), the hold buffers on the
  sample inputs (0.72 mW) and the D pins of the gated capture registers
  (1.78 mW). The same 4.25 mW of the sample bus is in full load, and only
  prescan, which holds each vector on the bus, is free of it.

By unit, the shared tree above the unit taps takes 14.52 mW, the four lanes
15.43 mW (11.34 mW of their own tree above the gates and 4.07 mW of
free-running registers), the ports 6.76 mW (mostly the bus data above), the
sequencer 3.37 mW and the tile store 2.47 mW, of which 1.57 mW drive the
tile SRAMs' clock pins.

Prescan cost and k
------------------

With k taken as (prescan - idle) / (0.59 (full load - idle)), where 0.59 is
prescan's share of imaging's multiplier work a cycle (512 real products in
72 cycles against about 576 in 48), the database gives k = 0.846. At this
idle ratio the 40% target needs k of at most 0.286.

Prescan is 58.37 mW above idle, and the four lanes carry 58.69 mW of it. The
sample port falls by 4.05 mW because its bus holds the vector, and the
operands rise by 3.04 mW. The lanes alone, summed over the four:

======================  =====  =======  =========  ==============  ===========  ====
kind in the lanes       idle   prescan  full load  prescan - idle  full - idle  k
======================  =====  =======  =========  ==============  ===========  ====
clock tree below         0.00    14.91      27.07           14.90        27.07  0.93
gated registers          0.01    22.85      34.47           22.84        34.46  1.12
logic                    0.01    12.92      15.43           12.91        15.42  1.42
other and hold buffers   0.00     7.05       5.75            7.05         5.75  2.08
tree above, free regs   15.41    16.40      16.08            0.99         0.67
total                   15.43    74.12      98.79           58.69        83.37  1.19
======================  =====  =======  =========  ==============  ===========  ====

A lane's prescan product therefore costs 1.19 imaging products in standard
cells. Its logic runs at 84% of imaging's power for 59% of the work, and its
buffers above imaging's. The Booth product registers (``product_sum`` and
``product_carry``, 300 bits a lane) load at 79% of imaging's power, and the
read-modify-write registers that only prescan loads (``bank_write_data``,
``read_word``, ``walk_address``) take about 0.93 mW a lane. The overall k of
0.846 is lower than the lanes' only because the pixel norm (22.55 mW over
idle at full load) and the weight port stay idle in prescan.

Remedies, estimated from the tables
-----------------------------------

Each figure below is an estimate from the tables above. None of these
changes was built or run. Full load is held at 161.96 mW, since every region
runs there.

Region gates at each region's tap inside the balanced tree would stop, while
the region is idle, the region's own tree above the unit gates, its unit
gates and its free-running registers. The SRAM clock buffers stay, since the
macro clocks stay ungated, and so do the port registers. The idle saving is
13.90 mW in the four lanes, 0.91 mW in the tile store with the stream port
datapath, and 1.49 mW in the weight and pixel datapath (the weight staging,
pixel norm and operand pixel selection), 16.31 mW together. In prescan only
the last two regions close, which saves 2.40 mW. The shared tree above the
taps (14.52 mW) stays. This gives idle 17.7% and prescan 62.4%. Because the
lane regions close in idle and open in prescan, k rises to 0.919, while the
bound at 17.7% is 0.459, so region gates help the idle target but hardly the
prescan target.

Moving registers with an enable off the free-running clock adds, outside the
regions, the sequencer's 194 such registers (1.15 mW) with their share of
its register-only buffers (0.75 mW) and the BIST controller's (0.05 mW),
1.96 mW in idle and 1.97 mW in prescan. Inside the open lane regions in
prescan, the lanes' 448 such registers (2.80 mW) and their share of the
lanes' register-only buffers (3.61 mW) give at most 6.41 mW, if their
enables stay low through prescan, which the tables cannot show. With the
region gates, idle then reads 16.5% and prescan 61.1% to 57.2%.

Narrowing the prescan terms works on the lanes' prescan datapath, 57.71 mW
over idle (gated registers, the tree below the gates, logic and buffers).
Each 10% cut saves 5.77 mW, 3.6 points of the prescan ratio. After the two
steps above, prescan reaches 40% (64.78 mW) only if that datapath loses
27.8 to 34.2 mW, 48% to 59% of it. Either way the lanes' k falls from 1.19
to about 0.50.

======================================  =====  ==============  ==============
step (estimate)                         idle   prescan         k
======================================  =====  ==============  ==============
release run 5 as measured               27.8%           63.8%           0.846
region gates                            17.7%           62.4%           0.919
and enabled registers gated             16.5%  61.1% to 57.2%  0.906 to 0.826
and prescan datapath cut by 48% to 59%  16.5%           40.0%           0.477
======================================  =====  ==============  ==============

Idle stays 2.5 mW over its target after the first two steps, and the last
row's k is the bound at 16.5%. Two items that none of the three remedies
covers are larger than that. The delay buffers
of the tree's latency balancing (11.78 mW in every window) would give idle
22.1% and prescan 61.0% if a rebuilt tree needed none of them, and the
random data on the idle buses costs 6.00 mW of idle (3.7 points), which a
quiet bus would not.

Not run or not checked
----------------------

Only the typical corner was run, with the SPEF that ``power-final``
extracted, and SRAM power is left out of every ratio. The remedies were not
built, synthesised or simulated, and the enable duty of the free-running
registers was not measured. The unit of an unnamed cell rests on the cone
rule above, and a clock tree cell is given to one unit only when all its
sinks are in that unit. The testbench's choice of random data on idle buses
was not changed, and no window with quiet buses was run. The difference
between the sum over instances and ``design_power`` (at most 0.0015 mW) was
not traced.
