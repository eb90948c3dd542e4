# Every flip-flop that lane 0's region gate clocks directly is moved to clk,
# so the region clock check must find lane 0 registers behind no region gate.
s/\.CLK(\\lane_0\.collar\.clk )/.CLK(clk)/
