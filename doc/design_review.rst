Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan. Each finding below has a failing case that was
worked through by hand, its severity, the fix that is now in the design (or
the reason for none), and the test or run that covers it. Findings R12 to R15
came from a second reading of the plan against the requirements and were
worked into the specification before the lane and sequencer RTL was written.
Findings A1 to A6 came from the review of the plan's amendment at RTL freeze
(the fixed outline, the corrected size and the power plan). Findings P1 to P5
came from the review of the prescan gating change to the specification (the
prescan walk, the lane datapath, the sample buses and the power section),
which saw only the requirements and the changed sections, before its RTL was
written. Findings G1 to G14 came from the review of the region clock gates in
the specification, which saw only the requirements and the changed section,
before their RTL was written. Findings S1 to S11 came from the review of the
sample buses split by coil half (specification, section Sample buses), which
saw only the requirements, the interface document and the changed
specification, before the RTL was written. Findings F1 to F14 came from the
review of the pivot's floor test moved into the lanes (specification,
section Factor schedule), which saw only the requirements, the interface
document and the changed specification, before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - finding and failing case
     - severity
     - fix
     - covered by
   * - R1
     - Scaling each prescan product by 2^-(n+1) erases ordinary noise. At
       n = 10 and 16 LSB rms the diagonal floors to 0 and negative
       off-diagonal terms to -1, so the sums are indefinite and FACTOR takes
       the rsqrt of a negative pivot. A zero pixel norm and n of 3 or less
       reach the same rsqrt.
     - high
     - Register-set product shift s with round half up, saturating sums with
       a sticky ovf flag, n from 5 to 10, and coil exponents that normalise
       the diagonal before the factor. A pivot that is not positive stops
       FACTOR with a flag, the column and ``irq``. A zero norm gives zero
       weights and is counted.
     - bench runs ``low_noise``, ``full_scale``, ``pivot`` and
       ``zero_sensitivity`` against the model
   * - R2
     - The 922-cycle latency budget was miscounted: lane 0's rows gave it 184
       multiply-accumulates a phase plus 30 uncounted scales, queued vectors
       moved the last handshake earlier, and the combiner needs row 15. The
       true total was 1,010 to 1,099 cycles.
     - high
     - Balanced row sets, a vector taken only as it enters the walk, the
       inverse folded into the Cholesky column loop, and the count taken to
       ``wgt_last`` of the factor. The model counts the schedule before RTL.
     - ``model/schedule.py`` (788 cycles); ``FIGURE factor_latency_cycles``
       (813 cycles) in every run that emits a factor, bounded by the
       1,000-cycle goal
   * - R3
     - At two lanes, lane 0 has 416 operations a phase, so the factor cannot
       fit under 1,000 cycles.
     - medium
     - ``LANES`` is 4. The model's count at two lanes is recorded, and the
       RTL refuses any other value at elaboration.
     - ``model/schedule.py`` at both lane counts, recorded in ``runs/``
   * - R4
     - The gaps between the macro columns carry fewer usable vertical tracks
       than the wires that cross them, once Metal2 is derated to 0.65.
     - medium
     - Central band between lane tiles 1 and 2, one 32-bit sample bus and one
       pixel bus a lane, shared broadcast buses. The floorplan script
       computes the demand across each gap at every height and holds it
       under 70%.
     - gap demand figure in ``runs/floorplan`` (at most 30.9% in the
       release run at 895b619); global route of that run without overflow
       (``runs/release_route.rst``)
   * - R5
     - A lane needs 93,000 to 129,000 um2, which overfills a 150 um channel.
     - high
     - Lane channel sized from the lane with its scan flip-flops at 64%,
       outline from the synthesised area. Global placement holds each lane in
       an exclusive region over its channel, sized at 55% and widened into
       the gaps, so that the channel ends under 60% with the repair buffers.
     - placement density by region in ``runs/floorplan`` (lane channels
       58.6% to 59.3% in release run 5 at a834820); the arrangements tried in
       ``runs/placement_closure.rst``
   * - R6
     - Prescan power stays near half of full load, because the lanes stay busy
       in PRESCAN and unit gates leave their registers clocked.
     - high
     - Lane pipeline registers gated by their valid bit, x_i held along a
       row, idle datapaths gated, inverse and tile banks never enabled in
       PRESCAN.
     - power-window script (``runs/power/prescan_gating_2.rst``: prescan
       is 58.3% of full load on the synthesised netlist of commit 11d0916
       and 51.0% on branch ``prescan-gating``; on the final netlist of the
       release run at 7d392b9, with the clock tree and extracted wires,
       63.6%, and idle 26.7%, ``runs/release_eco.rst``; on release run 4
       at the RTL freeze 63.1% and 26.5%, ``runs/release_freeze.rst``; open); assertion
       ``prescan_banks_off`` in the top that no inverse or
       tile bank is enabled in PRESCAN, and the gating checks of
       ``tb/assert/cwe_power_checks.sv`` (every tile and inverse macro's
       enable pin low in PRESCAN, the pixel norm's operand registers held
       in IDLE and PRESCAN while it holds no pixel), evaluated by ``make
       bench-assert`` in CI, which fails with tile bank 4 enabled in
       PRESCAN, with an inverse macro's enable tied high and with the
       imaginary operand loading in every cycle. The first and the last of
       these are control mutants 93 and 99 of the sign-off draw on 6de4ae1.
       They change no port (shown step by step in Testbench, Mutants that
       change no port), so no run of the sign-off bench kills them, and
       they stay survivors of the sign-off mutant run. Only the assertion
       run kills them. Mutant 18 of the main draw (``A_REN`` of tile bank 3
       stuck at 1, survivor 24 on d0c8f62) changes no port either and only
       adds a read to each write of that bank, which is never written in
       PRESCAN. It stays a survivor of the sign-off mutant run. Since
       2a36feb the assertion run kills it with its memory check, which
       holds every wrapper's read data from one read to the next (case
       ``assert_tile_bank_3_write_through.sed``). Of the own checks only
       the unit bench of ``cwe_sram_256x64`` fails, when the change is made
       in the wrapper itself and so reaches every tile bank
   * - R7
     - A 60 um south strip cannot hold the port registers of a coil slice.
     - medium
     - South strip about 100 um deep.
     - density of the south strip in ``runs/floorplan`` (50%)
   * - R8
     - Clock gates inserted by Yosys have no test pin, so registers behind
       them hold during scan shift and the chains shift wrong.
     - high
     - Every gate is ``sg13g2_slgcp_1`` with its test enable on
       ``test_mode``, inserted ones included.
     - ``scripts/check_floorplan.tcl`` (every gate's test pin on
       ``test_mode``, seen to fail on a gate tied low); gate-level scan
       shift through all ten chains (``scripts/gatesim/scan_shift.sh``),
       passed on the netlist after the clock tree at RTL 953a163, not yet on
       a final netlist
   * - R9
     - Gating the stream and weight ports in PRESCAN freezes their
       handshakes: beats are lost and a pending weight beat is taken again.
     - high
     - Handshake outputs and beat counters on the ungated clock, a port's gate
       closes only when nothing is pending, a pending weight beat stays
       until taken.
     - bench runs ``abort`` (commands in mid-tile and in EMIT with a beat
       held) and ``nominal`` (long ``wgt_ready`` stalls)
   * - R10
     - A synchronised ``hresetn`` loses the first AHB transfer after reset.
     - high
     - ``hresetn`` resets the register file directly and is timed as an
       ``hclk`` input.
     - bench run ``resets`` (access in the first cycle after each reset)
   * - R11
     - One reset alone breaks a command in flight: a command written during
       ``rst_n`` starts a prescan later, or ``hresetn`` alone makes the
       handshake decode a command nobody wrote.
     - high
     - Reset flags into the other domain, either reset clears both halves of
       the handshake, COMMAND writes to an engine in reset end with ERROR.
     - bench run ``resets`` (each reset in each cycle of a crossing, both
       together, minimum lengths)
   * - R12
     - One shared exponent cannot hold L^-1 when coil noise levels differ:
       with fifteen coils at variance 2^20 and one at 2^8 the last coil's
       entries saturate and are scaled 32 times too low.
     - high
     - Coil exponents normalise R before the factor, M carries an exponent
       per row, and each emitted row of L^-1 has its own exponent, sent in
       the imaginary half of its diagonal and used to align the rows in
       IMAGING.
     - bench run ``noise_spread`` against the model
   * - R13
     - A late bad pivot leaves the combiner with part of an inverse factor:
       with coils 14 and 15 identical, d_15 is zero after rows were already
       emitted.
     - high
     - EMIT starts only after column 15 with every pivot positive.
     - bench run ``pivot`` (cases ``rank_deficient`` and ``zero_samples``,
       no beat at all); the pivot floor of 2^16 in the specification,
       because identical coils leave d_15 a few thousand LSB above zero
   * - R14
     - After an aborted tile the held AXI4-Stream beat is taken as the start
       of a new tile, since the source may not withdraw it.
     - high
     - After an abort in mid-tile the stream port discards beats through
       ``sens_tlast`` before it fills a tile.
     - bench runs ``abort`` (the source carries on inside the cut tile) and
       ``tlast``
   * - R15
     - Each reset reached running logic of the other domain asynchronously,
       so one register could see the flag and its neighbour not.
     - high
     - Both edges of each reset flag are synchronised into the receiving
       clock, a COMMAND write completes only on the engine's acknowledge or
       with ERROR, and the minimum reset lengths cover the synchronisers.
     - bench run ``resets``; crossing check in sign-off
   * - A1
     - The prescan target was planned without the always-on power. With
       idle at i of full load, prescan is about i + 0.59 k (1 - i), where k
       is a prescan product's cost against an imaging product's. A product
       a third cheaper (k = 2/3) gives 48.6% with idle at 15% and 55.5% at
       the routed 26.5%, and the first routed design has k of about 0.84.
     - high
     - The plan bounds k by (0.40 - i) / (0.59 (1 - i)), 0.50 at i = 15%,
       so the always-on power and the prescan product cost must both fall.
     - power windows on the final netlist with the tree and extracted
       wires (``make power-final``), broken down by kind and unit
       (``runs/power``); open
   * - A2
     - Accumulating two sample vectors in one pass over the covariance
       saves mostly SRAM energy, which the ratio does not count. With one
       complex product per lane per cycle the held operand changes every
       cycle (31 changes on row 15 against none), a second sample register
       adds 640 scan flops, and rounding the pair sum once breaks the
       model's bit-exact sums.
     - high
     - Not adopted. The prescan product is made cheaper in standard cells,
       and a change to the phases or the lane datapath is reviewed before
       its RTL is written.
     - bench against the model; the review of any such change is added
       here
   * - A3
     - Region gates near the clock root put the ``wgt_data`` output
       registers one ``sg13g2_slgcp_1`` (0.26 to 0.36 ns at the slow
       corner) behind ``wgt_valid`` and ``wgt_last``, and ``sens_tdata``
       behind ``sens_tready``, so the port skew check fails or the tree pads
       the free branches with delay buffers that run in idle.
     - high
     - Region gates sit at their region's tap inside the balanced tree, and
       port registers stay out of them.
     - port budgets and skew at the port registers in sign-off, every
       corner
   * - A4
     - The inverse banks sit in the lane regions, which run in PRESCAN, so
       gating the macro clocks with their region would not stop them. The
       stream is accepted in IDLE after a prescan, so a region gate enabled
       by phase would run the tile and stream tree in IDLE.
     - medium
     - Macro clocks stay ungated. Region gates are enabled by activity
       where a phase leaves the region's port open.
     - idle window on the final netlist (``make power-final``)
   * - A5
     - A cell setting of twice the planned size lets the size check pass
       up to three times the design.
     - low
     - Kept, since the setting follows the rule of twice the planned size,
       and the fixed outline at 46% utilisation bounds the area.
     - floorplan check (``make check-floorplan``): utilisation on the fixed
       outline within 1.5 points of 46% (45.88% on the netlist of release
       run 5)
   * - A6
     - The feed pairs are 20 um apart, so the chip's TopMetal2 straps over
       them can be at most 15 um wide under the kit's TM2.bR rule.
     - low
     - Stated in the integration notes.
     - ``doc/integration.rst``
   * - P1
     - The four walk address registers shared one enable, which includes the
       load of ``walk_address[0]`` in stage 0. A vector taken one cycle after
       the last cycle of a walk starts the next walk in cycle 73, while the
       last entry of the walk before is in stage 7, so that load also moves
       ``walk_address[3]``. The entry is written in cycle 75 to a wrong word,
       and its own word (word 32 of lane 0, entry (12, 11), and the last
       entry of every other lane) keeps the previous vector's sum. Gaps of
       0, 2 and 3 cycles are unaffected.
     - high
     - ``walk_address[0]`` loads in stage 0 with an enable of its own, and
       the other three move after stages 2, 4 and 6. No port changes.
     - bench run ``nominal``, whose vectors are offered 0, 1, 2 and 3 cycles
       after the last cycle of a walk in turn, every factor row and weight
       beat checked against the model; the same run fails on a copy with
       the load on the shared enable
       (``tests/cases/walk_address_shared_enable.sed``); assertion
       ``walk_parity`` in ``make bench-assert``
   * - P2
     - The power section concluded that the always-on power must fall as
       well, but removing it cannot reach 40%. Without the always-on part D
       the ratio is (P - D) / (1 - D), 46.0% at the synthesised figures of
       the earlier form of the change (prescan 51.0%, idle 9.2%), 53.9%
       on release run 5's placement (60.0%, 13.3%) and 49.9% on its final
       netlist with the clock tree (63.8%, 27.8%).
     - high
     - The specification gives the bound and the cut that 40% needs in the
       switching that only prescan does (11 points of full load, 26%, at the
       synthesised figures, and 13% with no always-on power at all). No
       measure that makes the cut is designed, so the target stays open.
     - power windows on the synthesised netlist before and after the change
       (``runs/power/prescan_gating_3.rst``); the placed and final netlists
       with a clock tree were not run for it; open
   * - P3
     - The datapath forms all four products for a diagonal entry too, so a
       vector costs the lanes 544 real products, not 512, which is 67% of a
       pixel's lane work a cycle (544 in 48 cycles) and not 60%.
     - low
     - Figures corrected in the power section.
     - lane unit bench (``tests/unit/cwe_lane_tb.sv``), which checks the
       bank access of every walk entry, 34 a lane
   * - P4
     - The AND-OR sample mux saves power only if the four index wires change
       together. They cross about 1.2 mm from lane tile 1 with skew, so a
       step from coil 7 to coil 0 passes through 0110 and lets the word of
       coil 6 into the OR tree for the skew time. The bus is right, but the
       saving holds only in zero-delay activity.
     - low
     - The decoded select is registered in ``cwe_operands`` in the cycle
       after each request, and after a reset or a flush, so the AND-OR sees
       it change at one clock edge.
     - Yosys equivalence of ``cwe_operands`` with the main line's under the
       lane's request rules, which fails with one coil select swapped
       (``runs/power/prescan_gating_3.rst``); assertion
       ``sample_select_ready`` in ``make bench-assert``
   * - P5
     - The init read's left shift was bounded at 28 bits, but a diagonal of
       0 or 1 gives c_i = -10, so c_i + c_j + g reaches -29, and -30 with both
       diagonals zero at g = -10.
     - low
     - Bound corrected in the specification. The init read already takes any
       left shift up to 33 bits, so the RTL and the model do not change.
     - bench run ``pivot`` (case ``zero_samples`` reads its column 0 entries
       with a shift of -29) against the model; a shift of -30, and a
       nonzero entry under a shift beyond -28, are not run
   * - G1
     - The region gates leave the idle target missed. The section's own
       estimate ended at 17.4% of full load against 15%, and its assumptions
       (no added tree buffers, eight gates, no added flops) can only move it
       up.
     - high
     - The estimate now says plainly that idle stays about 2.9 points over
       15% (17.9% with ten gates and their flops) and names the next
       measure: the clock tree's latency-balancing buffers (11.78 mW in every
       window of release run 5) are being cut in the flow, which the
       estimate does not count. The idle bus data is stimulus and changes
       only with a written reason.
     - open: no placed netlist with the region gates and a tree has been
       run; the power windows on the synthesised netlist are in the record
       Region gates in the RTL
   * - G2
     - The tile and pixel regions did not open for a command or a phase
       change. STOP in pixel cycle 0 closed the tile region while the second
       tile word was still on its way, BIST from IDLE opened the tile region
       a cycle after its collars started, and a phase change that no command
       causes left the tile and pixel regions closed for registers that
       follow the phase.
     - high
     - Every region takes ``command_valid``, ``lane_flush`` and
       ``phase_move`` (high in every cycle at whose end the phase moves) as
       activity terms, with a hold of eight cycles after the last term. The
       specification states what an abort does to ``pixel_busy``,
       ``pixel_tail``, the pending flags and the pixel norm.
     - lockstep run (``make bench-lockstep``): ``abort_sweep`` (STOP at 60
       successive cycles of the pixel loop, in FACTOR and in walks, BIST in
       a pixel and BIST after BIST) and ``idle_commands``; the PRESCAN sweeps
       over the pixel loop (``prescan_in_pixels``) and over EMIT
       (``prescan_in_emit``) pass and are in the sign-off list, so the
       assertion run holds them to ``prescan_banks_off``; BIST after a BIST
       that found a tile bank fault is not run
   * - G3
     - The lane flush window was one cycle short: ``combine_load``, which
       the flush does not clear, loads the pair registers two cycles after
       the flush, and a STOP late in a walk could leave ``bank_enable`` and
       ``bank_write`` high with the lanes closed, writing the bank in every
       cycle of IDLE.
     - high
     - Instead of deriving each tail, every region holds open for eight
       cycles after its last activity term, and ``walk_drain`` is not
       needed. The lockstep run measured the shortest hold that passes
       (see the specification, section Region gates).
     - lockstep run: ``abort_sweep`` (STOP at every third cycle of a walk,
       with and without a late next vector, and every 40th cycle of FACTOR),
       ``resets_short``; ``tests/cases/lockstep_walk_term_removed.sed``
       fails it
   * - G4
     - The stability check could not fail once the gates were in the RTL,
       because a register behind a closed gate cannot change.
     - high
     - The testbench drives the gated design and a twin built with
       ``REGION_GATES`` = 0, whose enables are tied high, and compares every
       port and every register of every region (809 variables, listed by
       ``tb/lockstep/region_registers.py`` from the RTL) in every cycle. A
       window check requires every gate closed in the quiet windows.
       ``pair_buffer`` loads only with a write.
     - ``make bench-lockstep`` (17 runs, no listed miss);
       ``make bench-lockstep-cases`` (an activity term removed, an enable
       held high, the enable flip-flop cleared in reset, the gates' test pin
       inverted, each seen to fail; an enable flip-flop without its reset is
       not seen and is a listed miss);
       the comparison on the synthesised netlist and assertions on the
       "gate passes until" column are not done; open
   * - G5
     - A ready flag ORed onto the enable pin as a fallback for a late wake
       path would lose the first load after a gap, and the enable pin's
       fan-in had no fixed form.
     - medium
     - The fallback goes into the enable flip-flop's input. The pin sees
       only the enable flip-flop, at most one wake register and the OR.
     - ``scripts/checks/region_clocks.py`` on the synthesised netlist
       (``make region-clocks``) checks each enable cone; no STA of the
       enable paths on a placed netlist with the tree; open
   * - G6
     - The flow's copy and cut rule for gates conflicts with one enable
       flip-flop beside each gate, and synthesis merges equal enable
       flip-flops.
     - medium
     - Ten RTL gates (one a lane, one a tile channel, pixel datapath,
       staging), each with its own enable flip-flop kept apart by the
       ``keep_copy`` attribute in synthesis. Region gates are to stay out of
       the flow's copy step.
     - ``make region-clocks`` on the synthesised netlist (ten gates, ten
       enable flip-flops; it fails on a netlist in which synthesis merged
       them); the flow step and a placed check of the distance from each
       flip-flop to its gate are not done; open
   * - G7
     - With the gates in the RTL, synthesis no longer gives the netlist that
       the section described: no unit gate spans a region,
       ``walk_address[0]`` and ``walk_diagonal`` stay behind a hold mux on
       the lane clock, and registers merged across lanes come back.
     - medium
     - The specification says the gates are RTL instances and gives the
       prescan cost of the seven flops. The flops were counted on a synthesis
       with the gates.
     - ``make region-clocks``: every flip-flop behind the region gate that
       its name asks for, or none, every gate's test pin on ``test_mode``;
       flops that synthesis leaves without a name or source are counted but
       not placed
   * - G8
     - The tree and timing consequences were not planned: the gate becomes
       a sink of the tree with a new tree below it, the macro input and
       ``A_DOUT`` paths move, wide buses cross between gated and shared
       branches, and the drive-1 gate's output slew is at risk.
     - medium
     - The specification lists the reports that a run with the tree must
       give before the estimate is relied on.
     - open: no layout run with the region gates
   * - G9
     - The estimate's figures did not add up and mixed bases.
     - medium
     - The estimate is a table by unit that partitions each window of
       release run 5's final netlist. The latency-balancing buffers lie
       inside its rows.
     - the specification, section Region gates, Estimate; ratios on a placed
       netlist with the tree are not measured; open
   * - G10
     - The idle window was taken in IDLE only, while an engine waiting in
       IMAGING for a tile is idle too.
     - medium
     - The specification states that the workload's idle window is in IDLE
       and that the regions follow beats and pixels, not the phase.
     - lockstep window check: every gate closed through the 1,000-cycle
       IMAGING wait of ``slow_source``; power in that state is not measured
   * - G11
     - The cases for review missed cases that the section itself showed to
       be risky.
     - medium
     - The cases table lists them with their runs.
     - lockstep runs ``slow_source``, ``idle_commands``, ``abort_sweep``,
       ``resets_short`` and ``prescan_in_pixels``; the first four are
       not sign-off runs, because the sign-off bench has its twelve; beats in
       IDLE, PRESCAN or BIST and the gate-level scan and BIST runs with the
       region gates are not run
   * - G12
     - A stuck enable is not "found by the functional runs": with the test
       pin on ``test_mode`` scan cannot see it, and the pixel region takes
       no part in BIST.
     - low
     - Sentence corrected, and the escape recorded in the integration notes.
       An observe flip-flop on each enable net is not in the RTL.
     - the integration notes, section Resets and test
   * - G13
     - The reset paragraph described a hazard that cannot occur with a
       latch-based gate and left out the ones that can.
     - low
     - Replaced by the three conditions: the asynchronous set of the enable
       flip-flops, known region clocks from the first reset edge, and the
       settling of registers without a reset.
     - ``make fourstate`` (every region clock known from the second ``clk``
       edge of reset; fails with ``test_mode`` floating); ``resets_short``;
       the lockstep case with the enable flip-flop cleared in reset; the
       longest chain of registers without a reset in each region is not
       derived; open
   * - G14
     - The cases table and the text disagreed on how long the lanes open
       after a command, on STOP in BIST, on how long the bank enables stay
       high, on the experiment and script that were not in the repository,
       and on where ``walk_address[0]`` belongs.
     - low
     - Text and tables rewritten for the RTL as built; the monitor
       experiment is replaced by the lockstep run and the counts come from
       ``make region-clocks`` on a recorded synthesis.
     - the specification, section Region gates
   * - S1
     - Every walk starts in coils 0 to 3 and ends in coils 11 to 14, so at
       each walk start the high register still holds the last vector's word
       (lane 0: x_11 of vector v from walk cycle 66). If it skipped its load
       in walk cycle 0, the bus in walk cycle 1 would be x_0 of v+1 OR x_11
       of v, which corrupts A_00 and, in lanes 1 to 3, the x_i held for the
       first row.
     - medium
     - Both registers of a lane take ``sample_request`` itself as their
       enable, with no term of their half; the specification says why.
     - assertions ``sample_half_zero`` and ``sample_bus_selected`` in
       ``cwe_operands`` (``make bench-assert``), each seen to fire on its case
       (``make bench-assert-case``: the high half loading only when selected,
       and the low half taking the neighbour coil's word); ``make
       operands-proof`` proves the split buses equal to the single register
       by induction from a cycle in which both agree, and leaves them
       unproven on the first case (``make operands-proof-case``); no run
       with a distinct bit pattern for each coil was added
   * - S2
     - The one-hot select feeds both halves. Split into two groups with
       separate enables, a missed load of one group would leave two bits
       set or none.
     - medium
     - One 16-bit select register a lane, all bits loaded with one enable in
       the same cycles; where its flops are placed is left to the placer.
     - ``make operands-proof``; ``sample_select_ready``; a
       ``$onehot`` assertion on the select was not added
   * - S3
     - The request now reaches a clock gate in each half of the strip, up to
       about 2.3 mm from its lane; the earlier enable slack (5.98 ns on the
       synthesised netlist) was for one gate.
     - medium
     - The specification's Power section names the longer request wires.
       The enables are timed by the flow and by sign-off like every other
       gate enable.
     - open: the enable slack of the split gates is read only in the next
       layout run
   * - S4
     - Paths from the half registers to the lanes are longer for some lanes
       and shorter for others (``sample_low`` to lane 0 is a hold risk
       against the lane's later region clock), and the OR of the two
       registers lands in the lane's region, so each lane receives 64 wires
       in place of 32.
     - medium
     - The specification states where the OR is placed and what it costs.
       No timing exception is taken; hold is repaired by the flow.
     - open: setup and hold of these paths come from the next layout run
   * - S5
     - The bus can change twice at a change of half, once from each
       register.
     - low
     - Nothing reads the bus in that cycle; the checks are clocked
       assertions.
     - ``sample_bus_selected``; glitch power is not counted by the power
       windows, which use a zero-delay activity file
   * - S6
     - 128 more flops load with every request in PRESCAN (about 0.6 mW, 0.4
       points of the prescan ratio by the reviewer's estimate) and are not
       counted against a ratio that is already missed.
     - medium
     - Kept: the layout needs the split. A half-qualified load that would
       save most of it is exactly the hazard of S1.
     - open: the prescan ratio is measured again on the next layout run
   * - S7
     - Neither register is reset, so the bus is unknown until the first
       request of each lane.
     - low
     - No lane reads the bus before its first request, which loads both
       registers.
     - ``make fourstate``; the assertions look only at cycles after a
       request
   * - S8
     - After every request one register is zero, so an OR mutated into an
       XOR or an add gives the same bus.
     - medium
     - Such a mutant changes no port and would be listed as a survivor with
       this reason.
     - sign-off's mutant run on the split RTL drew no mutant in the OR
       (same five survivors as before)
   * - S9
     - No lane's first entry is in the high half, so a change from high to
       low at a walk start after a flush cannot be reached in simulation.
     - low
     - None needed in the RTL.
     - ``make operands-proof`` covers every order of halves; no cover point
       was added
   * - S10
     - The 17 congested gcells came from a scratch netlist that differs from
       the change (half words loaded in every cycle, the OR ahead of a third
       register).
     - medium
     - The change goes through a release run, whose global route is
       recorded against release run 14's.
     - open: the next release run
   * - S11
     - The floorplan and clocking sections still described one mux a lane,
       and the cost statement left out the gate copies and the wires.
     - low
     - Both sections and the cost statement corrected.
     - the specification, sections Sample buses, Power and Floorplan
   * - F1
     - A decision made from the flags alone would read flags left by MAC,
       walk or earlier sums, and a pivot presented after a STOP would set the
       pivot flag.
     - high
     - The flag is low whenever ``pivot_valid`` is low, and the sequencer
       still tests only in FACTOR, with no command taken, the lane with
       ``pivot_valid`` high.
     - assertions ``pivot_flag_matches_sum`` (every lane, every cycle) and
       ``pivot_test_unchanged`` (the sequencer's decision against the test of
       the sum it still receives) in ``make bench-assert``
   * - F2
     - A flag built from the adder outputs could test a value that the total
       register does not load.
     - medium
     - The flag takes exactly the inputs of the total register; a pivot is in
       the high half, so both of that register's enables are set.
     - ``pivot_test_unchanged``, which case ``assert_pivot_flag_imaginary``
       makes fire
   * - F3
     - The total register loads its two parts under different enables, and a
       flag with either enable can disagree with it after a walk entry.
     - medium
     - The flag is loaded in every cycle with ``pivot_valid`` and is high
       only with it, so it needs no enable and no hold mux.
     - ``pivot_flag_matches_sum`` holds in every cycle, walks included, and
       case ``assert_pivot_flag_unqualified`` makes it fire
   * - F4
     - The outcome of a command that meets a failed pivot in the same cycle
       was not stated.
     - high
     - The interface document now states it (the command wins and the pivot
       is not reported); the RTL keeps the old priority.
     - open: no run aims a command at that cycle, because it crosses from
       ``hclk``
   * - F5
     - With two lanes' ``pivot_valid`` high an OR of the flags would decide
       differently from the old priority.
     - medium
     - The highest-numbered lane still selects the flag, as it selects the
       sum.
     - ``pivot_test_unchanged``; case ``assert_pivot_flag_wrong_lane``; no
       one-hot assertion on ``pivot_valid`` was added
   * - F6
     - A flag without reset would be unknown in the four-state run until the
       first pivot.
     - medium
     - The flag resets with ``pivot_valid`` to 0, which cannot signal a
       failure because the decision needs ``pivot_valid``.
     - ``make fourstate``
   * - F7
     - The 31-bit test adds three or four levels after the high adder.
     - medium
     - Kept: the adder's outputs into the accumulator had 1.42 ns of setup
       slack in the sign-off of release run 15.
     - open: the next release run's timing at ``pivot_accepted``
   * - F8
     - The path from the lane to the sequencer and back to the region enables
       still crosses the core twice.
     - medium
     - The compare leaves that path. A register of the qualified failure in
       the lane is the next step if it still fails; no exception is put on
       it.
     - open: the next release run
   * - F9
     - Dropping the zeroing of the pivot port or changing the rsqrt request
       would change power or the rsqrt's busy time.
     - medium
     - Neither changes.
     - review of the RTL diff; ``make bench`` and the lockstep run
   * - F10
     - The status synchronisers hide the exact cycle of the phase change from
       a port test.
     - medium
     - The two assertions compare the new decision with the old test in every
       cycle.
     - ``make bench-assert``; no equivalence proof of the old and new
       sequencer was run
   * - F11
     - No run fails a pivot at a chosen column or value, so mutants of the
       test (bit 17 for bit 16, the sign dropped) survive.
     - medium
     - The bench's ``rank_deficient``, ``rank_deficient_floor`` and
       ``zero_samples`` cases fail pivots below the floor.
     - open: no directed run with pivots of 2^16 - 1, 2^16 and 2^16 + 1
   * - F12
     - Scan shift gives the flags arbitrary values.
     - low
     - Functionally irrelevant; the assertions are not in the netlist runs.
     - ``make scan-shift`` on the final netlist
   * - F13
     - The floor test switches with every sum in the high half, PRESCAN
       included.
     - low
     - Kept: about 30 gates a lane.
     - open: the prescan ratio on the next layout run
   * - F14
     - The phase table and EMIT said every pivot positive, against the floor
       of 2^16, and the region-term sentence did not name the lane registers.
     - low
     - Both corrected.
     - the specification, sections Phases, Factor schedule, EMIT and IMAGING, and Region gates
