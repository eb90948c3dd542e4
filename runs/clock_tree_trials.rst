Clock tree trials
=================

The sign-off run on the routed release database at 895b619 put every
register of ``clk`` between 3.7 and 4.6 ns behind the clock port and the
SRAM clock pins up to 5.0 ns behind it. Most of that is a chain of up to 17
``delaybuf_*`` cells that the tree builder adds when it balances latencies
(``CTS-0036 inserted 508 delay buffers`` for ``clk``). With 5% derates on
both clock paths, a latency of 4.5 ns costs about 0.35 ns on each
register-to-register path beyond the common trunk, and the late SRAM clock
turned hold at the tile banks' ``A_DIN`` into a miss after global route
(-0.72 ns before repair, -0.24 ns at sign-off).

The tree for ``clk`` has two roots. The one for "macros" takes the 16 SRAM
clock pins and the 314 clock gates, which are spread over the whole die, so
it is 15 levels deep with an average sink wire of 4,742 um. The register
root and every gated branch are then delayed to meet it.

Three settings were tried on the placed database of the release run, each
running the tree stage and its repair with four threads:

=====================================  ===========  =======  ===========  ============
trial                                  clk depth    WNS      TNS          hold buffers
=====================================  ===========  =======  ===========  ============
release run 2 (buffers every 100 um)   15           -1.23    -197         687
buffers every 200 um                   11           -1.33    -173         3,924
``-delay_buffer_derate 0``             15           stopped  stopped      stopped
macro clusters of 8 within 100 um      17 to 18     stopped  stopped      stopped
=====================================  ===========  =======  ===========  ============

Buffers every 200 um cut four levels but left the branches less even, and
hold repair needed almost six times the buffers. ``-delay_buffer_derate 0``
still inserted the same 508 delay buffers, since that option scales only the
balance between SRAMs and registers, not the balance of gated branches. Small
clusters for the macro root made it deeper. Both were stopped once their
depth was read. None is taken: the tree stays as in release run 2, and the
SRAM hold misses are left to hold repair and to the routed-database ECO.

A shallower tree needs the clock gates off the macro root, for example a
tree per lane tile with its gates at the tile's tap point, which the
architecture calls for and the flow does not yet build.

Clock-pin slew
--------------

The same sign-off run found 82 clock pins over the 150 ps limit at the
typical corner (worst 321 ps at ``stream_port.write_data[62]/CLK``). The
leaf net there (``clknet_5_19__leaf__191381_``) has five sinks spread over
360 um of the east edge behind one ``sg13g2_buf_16``, where the stream
port's registers stand along their pins. ``repair_clock_nets
-max_wire_length 150`` on the tree's database split 1,336 nets with 2,175
buffers, trunk nets included, and was not taken.

Early SRAM clocks
-----------------

The SRAM read paths fail after routing (``tile_bank_6`` to
``tile_store.read_data[174]``, -1.89 ns in the flow's final report of
release run 3 after its ECO), and the plan asks for macro clock pins that
are ungated and early. On the tree of release run 3 every SRAM clock pin is
already ungated: each hangs on a ``delaybuf_*`` or ``clkbuf_leaf_*`` output of
the macro root, between 4.83 and 5.12 ns behind the clock port at the slow
corner (the registers' median is 4.86 ns). Hanging the SRAMs on an earlier
point of the tree would give the read paths what it takes from the paths
into the SRAMs, and those have little to give. The probe read the tree's
database with the SDC sourced again (slow corner, placement parasitics):

=============================================================  ============
path into the SRAMs                                            slack
=============================================================  ============
``sequencer.phase[2]`` to ``tile_bank_0`` ``A_MEN``            +0.34 ns
``A_MEN`` of ``tile_bank_1`` to ``tile_bank_3``                +0.53 to +0.61 ns
``tile_bank_2`` ``A_ADDR[2]``                                  +0.74 ns
=============================================================  ============

The enables are decoded from the sequencer's phase through about 4 ns of
gates and buffers across the die, so an SRAM clock earlier than about
0.3 ns would turn them into misses. The read path above has its own cause
as well: its capture register is clocked behind a clock gate 1.0 ns before
the SRAM, and its last gate (``sg13g2_a21oi_2``) drives 0.35 pF of routed
wire at a 2.25 ns slew, below the Liberty limit of 2.51 ns, so no repair
buffered it. Early SRAM clocks were not built.

A tighter slew target at placement (``SLEW_MARGIN`` = 60, a limit of
1.0 ns) was tried on the same placement: repair inserted 3,860 buffers in
693 nets where the release run inserted 3,079 in 95, and placement read
-1.63/-174 ns against -1.58/-172 ns. For the worst slew net of the
sign-off run (a clock-gate enable) the placement estimate gives 0.06 pF of
wire against 0.19 pF routed, so a margin at placement does not reach the
nets that the router lengthens. It was not taken, and the ECO stage now
buffers those nets from the extracted wires instead.
