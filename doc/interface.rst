Zeballos-CWE interface
======================

This is what is seen at the ports and registers of ``zeballos_cwe``, given
fully enough to verify the block from. Numbers are decimal unless written
with ``0x``. Number formats are defined in :doc:`specification`.

Clocks and resets
-----------------

=============  =====  ==========================================================
port           dir    description
=============  =====  ==========================================================
``clk``        in     engine clock, 136 MHz (7.35 ns)
``rst_n``      in     engine reset, active low, asserted asynchronously
``hclk``       in     register bus clock, 50 MHz (20 ns), asynchronous to ``clk``
``hresetn``    in     register bus reset, active low, released on an ``hclk``
                      edge as AHB-Lite requires
``test_mode``  in     1 in scan shift and capture; 0 in functional and BIST use
``scan_en``    in     scan shift enable
``scan_in``    in     [9:0] scan chain inputs
``scan_out``   out    [9:0] scan chain outputs (0 in the RTL; chains are
                      stitched in the flow)
=============  =====  ==========================================================

Sample bus
----------

=============  =====  ==========================================================
port           dir    description
=============  =====  ==========================================================
``smp_data``   in     [511:0], coil c in bits 32c+31..32c, I in the low 16 bits
``smp_valid``  in     a vector is offered
``smp_ready``  out    the engine takes the vector in this cycle if valid
=============  =====  ==========================================================

A vector is taken in a cycle with ``smp_valid && smp_ready``. ``smp_ready`` is
high only in PRESCAN, while fewer than 2^n vectors have been taken, and only
when the walk is idle or in its last cycle (cycle 71 of the previous walk). So
vectors are taken at most once every 72 cycles. ``smp_ready`` is low in every
other phase and while ``rst_n`` or its synchroniser holds the engine.

After a PRESCAN command ``smp_ready`` first rises two cycles after the engine
takes the command. A command that meets a pixel in progress lets the pixel run
to its end, and ``smp_ready`` then rises in the cycle after the pixel's 48
cycles, at most 49 cycles after the command is taken.

Sensitivity stream
------------------

===============  =====  ========================================================
port             dir    description
===============  =====  ========================================================
``sens_tdata``   in     [127:0], beat b of a pixel carries coils 4b..4b+3,
                        coil 4b+q in bits 32q+31..32q
``sens_tvalid``  in     AXI4-Stream valid
``sens_tready``  out    AXI4-Stream ready
``sens_tlast``   in     last beat (511) of a 128-pixel tile
===============  =====  ========================================================

A tile is 128 pixels of four beats each, pixel 0 first. The stream port fills
tile buffer A and B in turn. ``sens_tready`` is high when the engine is in
FACTOR, EMIT or IMAGING and a tile buffer is free (or is being filled), or when
the port is discarding. ``sens_tready`` falls one cycle after the engine leaves
FACTOR, EMIT or IMAGING, and a beat taken in that cycle belongs to the tile in
progress. It is low during reset.

* ``sens_tlast`` on beat 511: the tile is complete and is handed to IMAGING.
* ``sens_tlast`` on an earlier beat, or beat 511 without ``sens_tlast``: the
  tile is discarded, the ``tlast`` error flag is set, and in the second case
  beats are then discarded up to and including the next beat with
  ``sens_tlast``.
* A failed pivot keeps every tile and beat received before it, including a
  beat taken in the cycle after the engine leaves FACTOR. They are imaged after
  the next factor, and the port continues a partial tile with the next beat.
* A command that leaves FACTOR, EMIT or IMAGING (PRESCAN, STOP, BIST), and a
  BIST command in any phase, discards a partly received tile. AXI4-Stream does not let the source
  withdraw a beat that it offers, so when the stream opens again the port
  accepts and discards beats up to and including the next ``sens_tlast``
  before it fills a tile (design review R14). A source that restarts at a tile
  boundary after an abort is not assumed.
* Full tiles that IMAGING has not started are discarded by those commands too,
  so BIST, whose March C- rewrites both tile buffers, leaves no tile behind.

Weight bus
----------

==============  =====  =========================================================
port            dir    description
==============  =====  =========================================================
``wgt_data``    out    [511:0], coil c in bits 32c+31..32c, I in the low half
``wgt_valid``   out    a beat is offered
``wgt_ready``   in     the combiner takes the beat
``wgt_factor``  out    the beat is a row of L^-1
``wgt_last``    out    row 15 of L^-1, or the last pixel of a tile
==============  =====  =========================================================

The bus first carries the 16 rows of L^-1 (``wgt_factor`` high, row 0 first,
row k in coil positions j = 0 to 15, with the row exponent in the imaginary
half of the diagonal), then one beat per pixel. A beat that is offered stays
on the bus, unchanged, until it is taken, whatever command arrives meanwhile
(design review R9). Only ``rst_n`` withdraws it. A command that aborts EMIT
or a tile drops every beat of that work except the one offered on the bus when
the command takes effect, so at most one such beat is taken after the COMMAND
write has completed.

Register bus
------------

AHB-Lite slave on ``hclk``: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
``hwrite``, ``hsize[2:0]``, ``hready``, ``hwdata[31:0]``, ``hreadyout``,
``hresp``, ``hrdata[31:0]`` and the interrupt ``irq``. A transfer is taken
when ``hsel && hready && htrans[1]``. Every register is a 32-bit word, and
byte lanes, ``hsize`` and ``haddr[1:0]`` are ignored, so an address is decoded
by its word. Unmapped addresses read 0 and ignore writes, with an OKAY response.
Bits outside the listed fields read 0 and ignore writes. Every read, and every
write other than a COMMAND write, completes with no wait state.

=======  ===========  ====  ======================================================
offset   name         type  fields
=======  ===========  ====  ======================================================
0x000    ID           RO    0x5A430100
0x004    CONFIG       RW    [3:0] log2 of the prescan count n (5 to 10; writes
                            outside the range are clamped), [11:8] product shift
                            s, [21:16] weight shift WX (0 to 63). Reset value
                            0x00000005.
0x008    COMMAND      WO    [2:0]: 1 PRESCAN, 2 IMAGE, 3 STOP, 4 BIST. Reads 0.
0x00C    STATUS       RO    [2:0] phase, [3] factor valid (set when row 15 of
                            L^-1 is taken in EMIT), [4] pivot failed, [5] ovf,
                            [6] fsat, [7] tlast error, [8] BIST done, [9] BIST
                            failed, [10] engine in reset, [15:12] column of the
                            failed pivot, 0 while [4] is clear
0x010    IRQ_STATUS   W1C   [0] factor done (from factor valid), [1] pivot
                            failed, [2] BIST done, [3] tlast error
0x014    IRQ_ENABLE   RW    same bits; reset value 0
0x018    ZERO_NORM    RO    [15:0] pixels with zero norm since the last PRESCAN,
                            saturating
0x01C    BIST_RESULT  RO    [3:0] failing group: cov, inv, tile A, tile B
=======  ===========  ====  ======================================================

Phase codes: 0 IDLE, 1 PRESCAN, 2 FACTOR, 3 EMIT, 4 IMAGING, 5 BIST.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set. An
IRQ_STATUS bit is set when its STATUS flag rises in the ``hclk`` domain, so a
second tlast error before the next PRESCAN command or engine reset raises no
interrupt, and a flag that is already high when ``hresetn`` ends raises none. A
write of 1 clears the bit, and if both happen in one cycle the bit stays set.
STATUS bits come from the ``clk`` domain through two-stage synchronisers,
so a read can see a phase change up to three ``hclk`` cycles late, and STATUS
can read as a mix of old and new bits in the one cycle where a field moves.
ZERO_NORM follows the same path as a Gray code, so it counts a pixel at most
four ``hclk`` cycles after that pixel's last weight leaves.

Commands
~~~~~~~~

A write to COMMAND takes CONFIG with it to the engine through the command
handshake. ``hreadyout`` stays low until the engine acknowledges, then the
write completes OKAY (about four to six ``hclk`` cycles). If the engine is in
reset when the write starts, or enters reset before it acknowledges, the write
ends with the two-cycle ERROR response and the command is not executed. A
second write to COMMAND waits until the previous handshake has closed. Codes
0, 5, 6 and 7 are acknowledged and ignored.

Response to each command in each phase:

=========  ============================  ==============================  ==========  ============
phase      PRESCAN                       IMAGE                           STOP        BIST
=========  ============================  ==============================  ==========  ============
IDLE       start a prescan               IMAGING if the factor is valid  no change   start BIST
PRESCAN    restart the prescan           ignored                         IDLE        start BIST
FACTOR     restart the prescan           ignored                         IDLE        start BIST
EMIT       restart the prescan           ignored                         IDLE        start BIST
IMAGING    start a prescan               ignored                         IDLE        start BIST
BIST       ignored                       ignored                         ignored     ignored
=========  ============================  ==============================  ==========  ============

A PRESCAN command takes n, s and WX from CONFIG, clears the factor valid, pivot,
ovf, fsat and tlast flags and the zero-norm counter. An IMAGE command that
starts IMAGING takes WX. A command that the table marks ignored changes nothing.
A command that leaves FACTOR or EMIT leaves the factor invalid. A BIST run
leaves the factor invalid, drops every kept tile, and the engine returns to
IDLE when it ends. A command that reaches the engine in the two cycles after a
failed pivot is taken in the third, once the beats taken before the failure
are in the tile buffer.
Commands that abort a phase keep a weight beat already offered on the bus, and
the stream port discards as given above.

A PRESCAN, STOP or BIST command that reaches the engine in the cycle in which
a failing pivot is tested takes effect as in the table, and the pivot is not
reported: the pivot flag, its interrupt and the pivot column are left as the
command leaves them. The command crosses from ``hclk``, so the host cannot
choose that cycle, and either order of a command and a failed pivot ends in
a defined state. An IMAGE command or an ignored code in that cycle leaves the
failure to be reported as usual.

Resets
------

Each reset clears its own domain. Each domain sees the other's reset through a
flag that is synchronised on both edges into the receiving clock, and running
logic and handshake clears use only that synchronised flag (design review
R15). Either reset clears both halves of the command handshake.

=======================  ========================================================
event                    outcome
=======================  ========================================================
``rst_n`` low            engine to IDLE, factor invalid, all engine flags,
                         BIST_RESULT and the zero-norm count clear,
                         ``smp_ready``, ``sens_tready`` and ``wgt_valid`` low,
                         partial tiles and the offered weight beat dropped.
                         After the reset the stream port starts a new tile with
                         the next beat it takes. Register file unchanged.
                         COMMAND writes get ERROR from two ``hclk`` edges after
                         ``rst_n`` falls. After the engine's reset ends, a
                         COMMAND write gets ERROR for an address phase up to
                         the first ``hclk`` edge, either response on the second
                         and OKAY from the third.
``hresetn`` low          register file to reset values, ``irq`` low, a COMMAND
                         write in progress is abandoned. The engine keeps
                         running with the configuration it took with its last
                         command. A command in flight is either executed
                         exactly once or not at all, and nothing is executed
                         that was not written.
both                     both of the above
=======================  ========================================================

Minimum reset lengths: ``rst_n`` low for at least 80 ns (four ``hclk`` cycles,
eleven ``clk`` cycles), and ``hresetn`` low for at least four ``hclk`` cycles.
These cover the two-stage synchronisers and the handshake clear in both
domains. The engine leaves reset two ``clk`` edges after ``rst_n`` rises.
``hresetn`` resets the register file directly and is timed as an ``hclk``
input, so the register file takes a transfer in the first ``hclk`` cycle after
``hresetn`` rises (design review R10).

The first cycle after a reset: a vector offered in the first cycle after the
engine leaves reset is not taken (``smp_ready`` is low until a PRESCAN command
arrives); an AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
completes normally.

Test and BIST
-------------

With ``test_mode`` high every clock gate is transparent and the ``rst_n``
synchroniser is bypassed. BIST runs March C- on the covariance banks, the
inverse banks, tile buffer A and tile buffer B in turn, at the ``clk`` rate
through the macros' BIST ports, and sets BIST done and the failing groups.

Each group takes 20 ``clk`` cycles per word (two March C- passes of ten
operations each), so a run takes exactly 12,823 ``clk`` cycles in the engine
(1,280 for each of the covariance and inverse groups and 5,120 for each tile
buffer, plus 23 to start the run and hand over between groups) from the cycle
in which it takes the command to the cycle in which its phase returns to IDLE.
The two crossings add 75 to 103 ns, so the first STATUS read that can show
BIST done and IDLE is one whose address phase comes 12,833 to 12,837 ``clk``
cycles after that of the COMMAND write (up to two more right after a failed
pivot), and a host that polls sees it later by
up to its polling interval.
