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
