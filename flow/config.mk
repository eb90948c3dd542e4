# Zeballos-CWE settings for OpenROAD-flow-scripts on IHP SG13G2

CWE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CWE_ROOT := $(patsubst %/,%,$(dir $(CWE_FLOW_DIR)))

export DESIGN_NAME = zeballos_cwe
export DESIGN_NICKNAME = zeballos_cwe
export PLATFORM = ihp-sg13g2

# Sources
# The file list comes from design.json unless the caller gives CWE_RTL_FILES.
CWE_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join("$(CWE_ROOT)/" + f for f in json.load(open("$(CWE_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(CWE_RTL_FILES)
export SDC_FILE = $(CWE_ROOT)/constraints/zeballos_cwe.sdc
export CWE_SDC_FILE = $(SDC_FILE)

# SRAM views
# The Liberty views come from run-time copies that the project's Makefile
# makes: the kit states the A_DOUT load limit as 6.4e-14 in pF, which stops
# the resizer, and the copies give it as 0.064 pF, the end of the load tables.
CWE_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CWE_KIT_DIR ?= $(CWE_ROOT)/build/flow/kit
export ADDITIONAL_LEFS = $(foreach m,$(CWE_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(CWE_SRAMS),$(CWE_KIT_DIR)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(CWE_SRAMS),$(CWE_KIT_DIR)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(CWE_SRAMS),$(CWE_KIT_DIR)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(CWE_SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Synthesis maps against the slow corner, where setup is signed off.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CWE_FLOW_DIR)/synth.tcl
# The project's synthesis script gives ABC its own script in place of the
# stock area script that ABC_AREA selects.
export ABC_AREA = 1
export CWE_ABC_SCRIPT = $(CWE_FLOW_DIR)/abc.script
export ABC_CLOCK_PERIOD_IN_PS = 7350
export CWE_CLOCKGATE_MIN_FLOPS = 8

# Floorplan
# The outline is fixed at RTL freeze (Zeballos-CWE block specification,
# Floorplan): a 2:1 die, long side south, from 46% utilisation of the
# synthesised area at four lanes. The floorplan hook no longer computes it;
# it reports the utilisation on it and stops if that leaves the target by
# more than CWE_UTILISATION_TOLERANCE.
export CWE_DIE_AREA = 0 0 3597.60 1799.28
export CWE_CORE_AREA = 9.60 11.34 3588.00 1787.94
export CWE_UTILISATION = 0.46
export CWE_UTILISATION_TOLERANCE = 0.015
export CWE_ASPECT = 2.0
# The lane channel's height is sized at 64% of the lane with scan
# flip-flops, the most that the centre column gives while about 190 um stay
# below lane tile 2. The lane's placement region is sized at 55%, so that the
# channel ends under 60% once repair has added its buffers.
export CWE_LANE_DENSITY = 0.64
export CWE_LANE_REGION_DENSITY = 0.55
# The channel between the two banks of a tile pair carries the write data,
# both read words, the address and the controls out of its mouth at the gap.
# At 50 um the mouth was full and global route took the tile nets straight
# across the SRAM columns; 90 um took that overflow from 3,348 to 295, and
# the mouth of T3/T7 still overflowed horizontally after the tree. The side
# columns have height to spare, so the channel is 120 um.
export CWE_PAIR_CHANNEL = 120.0
export CWE_MACRO_HALO = 10.0
export CWE_STACK_GAP = 2.0
# The band is held to 200 um so that the height left in the centre column
# goes below lane tile 2, where the sample muxes and the weight staging meet
# the south strip. With the band at 188 um and lane tile 2 121 um above the
# core edge, global route overflowed at both ends of that strip.
export CWE_CENTRAL_BAND = 200.0
export CWE_CENTRAL_BAND_MIN = 150.0
export CWE_SOUTH_STRIP = 100.0
export CWE_PIN_CORNER = 20.0
export PRE_FLOORPLAN_TCL = $(CWE_FLOW_DIR)/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(CWE_FLOW_DIR)/pins.tcl
export MAKE_TRACKS = $(CWE_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(CWE_FLOW_DIR)/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export MACRO_PLACEMENT_TCL = $(CWE_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(CWE_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(CWE_FLOW_DIR)/scan_replace.tcl

# Power grid
export PDN_TCL = $(CWE_FLOW_DIR)/pdn.tcl
export CWE_TM1_WIDTH = 6.0
export CWE_TM1_PAIRS_PER_FEED = 8
export CWE_M5_WIDTH = 2.0
export CWE_M5_PITCH = 21.0
export CWE_M5_OFFSET = 5.0

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CWE_FLOW_DIR)/lane_regions.tcl
export POST_RESIZE_TCL = $(CWE_FLOW_DIR)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(CWE_FLOW_DIR)/release_regions.tcl
# Each SRAM output's load moves to its pin after global placement, the
# lanes' buffers that global placement pushed out of their lane go back into
# it (flow/lane_buffers.tcl), and the scan chains are stitched after that,
# from the end of sram_capture.tcl.
# The rule of one load for each A_DOUT bit needs the RTL whose capture
# registers take every bit; with CWE_SRAM_CAPTURE_ONE_LOAD = 0 the hook
# places the capture register and lists the other loads.
export POST_GLOBAL_PLACE_TCL = $(CWE_FLOW_DIR)/sram_capture.tcl
export CWE_SRAM_CAPTURE_ONE_LOAD = 1
export CWE_SCAN_CHAINS_CLK = 9
export CWE_SCAN_CHAINS_HCLK = 1

# Clock tree
# The tree command's options are given whole here. Liberty limits every net
# to a fanout of 8, clock nets too, so each leaf buffer drives at most eight
# sinks within 60 um. Repeaters stand 300 um apart: at 100 um the root's two
# trees over the whole die were 18 and 19 buffers deep, at about 0.7 ns per
# mm at the slow corner against about 0.45 ns per mm at 300 um. Clock gates
# and SRAM clock pins are clustered up to eight within 200 um. The default,
# four within 1.6 mm, put gates up to 600 um from their leaf buffer, and the
# balance padded the rest of the tree to them. Every tree cell is
# sg13g2_buf_8. By default the builder picks sg13g2_buf_16 alone, which took
# 1.5 times the power above the gates and 1.7 times below them for the same
# latency.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -sink_clustering_max_diameter 60 \
	-distance_between_buffers 300 \
	-macro_clustering_size 8 -macro_clustering_max_diameter 200 \
	-buf_list sg13g2_buf_8
# Clock gates are split by placement before the tree is built: registers
# within 200 um of each other, with no macro between them, share one copy of
# their gate, a group longer than 800 um is cut along its length, and a
# group of more than 32 registers is halved until each part has 32 or
# fewer. After the tree, a clock net over the fanout limit is shared out
# over copies of its buffer.
export PRE_CTS_TCL = $(CWE_FLOW_DIR)/clock_gate_split.tcl
export CWE_CTS_GATE_CLUMP = 200
export CWE_CTS_GATE_SPAN = 800
export CWE_CTS_GATE_SINKS = 32
export CWE_CTS_MAX_FANOUT = 8
# A register more than 300 um from the buffer that drives its clock net goes
# behind a leaf buffer of its own (flow/clock_reach.tcl). On release run 16's
# tree that moved 12 registers, among them the four operand select loads
# that hung on trunk nets 600 um away.
export CWE_CTS_SINK_REACH = 300
# After the tree, each SRAM's clock pins move up their own chain of delay
# buffers until they lead the registers by at most 0.25 ns at the slow
# corner, within the 0.3 ns that the plan allows. The read paths and hold at
# the SRAM inputs gain it, and the address and write paths give it up.
export CWE_CTS_SRAM_EARLY = 0.25
# Then the port registers of clk are pulled towards their mean clock
# arrival (flow/port_clock.tcl). A clock net that must go round the end of a
# macro column is charged 1.0 ps at the slow corner for each micron of that
# detour, which the global route of the base tree gave within about 25%
# for the reset synchroniser and the stream port's write data. Registers
# more than 0.25 ns from the mean are moved, to keep half the sign-off
# limit for the routed wires. hclk is left out: its port registers lie
# within 0.1 ns of their mean at placement and 0.4 ns at global route, and
# the same charge puts them 0.8 ns apart.
export CWE_CTS_PORT_CLOCKS = clk
export CWE_CTS_PORT_BAND = 0.25
export CWE_CTS_PORT_REACH = 250
export CWE_CTS_DETOUR_DELAY = 1.0
export CWE_CTS_PORT_BUFFER = sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CWE_FLOW_DIR)/cts_repair.tcl

# Routing
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
# The layer adjustments are stored at the floorplan, and read again before
# global route so that a change reaches a run restarted from placement.
export PRE_GLOBAL_ROUTE_TCL = $(CWE_FLOW_DIR)/global_route.tcl
# The route may end with a few overflows, which the detailed router clears;
# the count is read before detailed routing starts.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# Each antenna round after detailed routing reruns the router's first
# passes, so two rounds are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Detailed routing stops after 12 of its rounds, so that a run whose global
# route kept overflow still ends within hours with a database and a count
# of violations.
export DETAILED_ROUTE_END_ITERATION = 12

# Finishing
# Decap cells break the kit's M1.b rule, so rows are filled with plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FINAL_REPORT_TCL = $(CWE_FLOW_DIR)/net_names.tcl

# Timing repair
export HOLD_SLACK_MARGIN = 0.05
# Hold margin of the repair at global route (flow/global_route.tcl)
export CWE_GRT_HOLD_MARGIN = 0.0
export SETUP_SLACK_MARGIN = 0.0
# Repair works on the worst fifth of the failing endpoints, so that a run
# that misses by nanoseconds still ends.
export TNS_END_PERCENT = 20
# Setup repair sizes, swaps, clones and splits loads but inserts no buffers.
# Its buffer move strung 24 sg13g2_buf_1 cells (rebuffer*) on one multiplier
# path after the tree and lost 2.5 ns there; long wires are buffered by
# repair_design instead.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split
