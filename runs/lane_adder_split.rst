Lane accumulate adder split and later clamp
===========================================

The placement of RTL 03bb57e missed the period by 3.36 ns, and every one of
its worst paths ended in the lane's accumulate adder or in the saturation and
queue push behind it in the same cycle. We measure each such RTL change on the
unit alone first (``make unit-timing UNIT=cwe_lane``: the flow's synthesis
steps and ABC script, OpenSTA at the slow corner with an ideal clock, 200 ps
uncertainty and the 5% late derate, no wires), because placement adds about
2.2 ns of wire to the lane's paths and a full placement takes 35 minutes.

On RTL 03bb57e the worst lane path ran from the prescan shift amount through
the rounding increment into the rounded product, 25 levels of nand and nor
for 36 bits, each with a buffer behind it::

    Startpoint: walk_shift[0]$_DFFE_PP_
    Endpoint: rounded_imag[35]$_DFFE_PP_
    ...
                                    -1.106   slack (VIOLATED)

Commit 953a163 changes the lane in four ways:

* the 48-bit accumulate adder is split into two 24-bit halves one cycle
  apart, each with a carry-select inside,
* a new stage after the adder does the 33-bit clamp, the queue push, the
  prescan sat32 and the bank write data, all from registered sums (pivot and
  pixel sums still leave from the high half a cycle earlier),
* prescan and scale rounding keep the round bit and add it later, as the
  adder's carry-in or in the drain's clamp stage, so that no carry chain
  follows a barrel shift and the 52-bit rounding constant is gone,
* the EMIT and init conversion decides its clamp from the truncated value
  and the round bit.

The sequencer starts the exponent pass two cycles later, behind the last
prescan write, and starts the IMAGING slots one cycle earlier, which keeps the
pixel interval at 48. The numerics are unchanged (``make model`` and every
bench run compare each word with the model).

=====================================  ============  ============
figure                                 RTL 03bb57e   RTL 953a163
=====================================  ============  ============
lane slack, unit synthesis             -1.11 ns      +0.42 ns
lane cells, unit synthesis             32,921        31,557
pixel norm slack, unit synthesis       +0.47 ns      +0.73 ns
design logic cells, flow synthesis     123,698       120,119
flip-flops                             15,402        16,396
clock gates                            290           313
model factor latency                   788 cycles    816 cycles
bench factor latency                   813 cycles    851 cycles
sample and pixel interval              72 and 48     72 and 48
=====================================  ============  ============

The flow synthesis figures come from the flow's ``synth_cells.txt`` of each
RTL. The lane figures of RTL
03bb57e were taken for lane 1, those of 953a163 for lane 0. All twelve bench
runs pass, 30 of 30 mutants are caught (18 of 20 in the control group) and
coverage is 99.33% of lines and 98.01% of branches at 953a163.

The remaining lane paths are the multipliers (+0.45 to +0.75 ns), the combine
stage (+0.38 to +0.66 ns) and the adder halves (+0.66 to +0.95 ns), which ABC
still maps at about 0.25 ns a bit. SRAM capture paths (+1.25 ns) are set by
the macros' 5.2 ns clock-to-output. None of these has the 2.2 ns margin that
placement takes, so the placed design is expected to miss by 1.5 to 2 ns
still. A carry-save accumulator with one pipelined final add would be the
next step in the lane. The pixel norm has no spare cycle at a 48-cycle pixel
interval, so its multiplier cannot take another stage. The clamp branch of the
new drain saturation is never reached by the bench.
