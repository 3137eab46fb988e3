export DESIGN_NAME = lrc_tracker
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(RTL_DIR)/lrc_pkg.sv \
  $(RTL_DIR)/lrc_clock_gate.sv \
  $(RTL_DIR)/lrc_context_64x28.sv \
  $(RTL_DIR)/lrc_queue_32x46.sv \
  $(sort $(wildcard $(RTL_DIR)/lrc_tracker*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lrc_tracker.flow.sdc

export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeram7_64x28.lef \
  $(MACRO_LEF_DIR)/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeram7_64x28.lib \
  $(MACRO_LIB_DIR)/fakeregfile_32x46.lib

# floorplan: 42 x 155 um in the plan. The die is 170 um tall, so the core keeps
# the planned height and the netlist sets the width.
export OUTLINE_HEIGHT = 152.82
# set from the base netlist so that it places at 50% (die 95.310 x 154.980 um,
# 14,771 um2 against the specification's goal of 14,800)
export OUTLINE_CORE = 93.150 152.820
export OUTLINE_MAX_UTILIZATION = 55
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_tracker.tcl
# pins from the frozen pin map; the io placer then has none left to place
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_map.tcl

# supply: the macro column's straps at half the stock pitch, and the core's M5
# straps reaching past the rows next to the macros, since the tracker's
# sign-off found the static drop at the macros and in the last row under them
# (2.2% against 1%; both mended in a trial on the routed database)
export MACRO_STRAP_PITCH = 0.54
export PDN_MACRO_HALO = 1

# clock tree: the clock gates of the slot rows drive registers all over the
# block, so each is copied next to every group of its registers that spans
# more than 60 um (cts_clone_gates.tcl). With one gate a row, the routed tree
# spread 116 ps (tracker-route-3); on the placed database of that build,
# measured after global routing, copies within 25 um and 40 um spread 49 and
# 50 ps against 116, and 40 um takes 480 copies against 1,103. At 40 um the
# copies of every slot row met at the same group centres with their trees,
# and the route's last markers sat there (tracker-route-10); 60 um takes 255
# copies against 533, 1,439 fewer cells and the same spread after global
# routing, and leaves 7% fewer violations after the first pass (tracker-clone-60).
export CTS_CLONE_GATES = 60
# Gates of at most 16 registers drive them through one buffer at their
# registers' centre (cts_gate_direct.tcl), the larger ones keep the builder's
# tree. Every slot row's arrival gate has copies at the same group centres at
# the west edge, each with a root buffer and two or three cluster buffers, and
# the detailed route's last markers sat in those 10 um windows at 76% cell
# area (tracker-route-14). With the gates driving their registers themselves
# the block lost 1,074 tree buffers, the windows came to 62% and 58%
# (tracker-direct-16), and the route ended clean in 17 minutes, but groups
# spanning 40 to 55 um saw 97 ps of clock slew at TT against 60
# (tracker-route-15). With every gate direct and gate copies within 25 um,
# detailed routing's first pass ran a quarter longer and left twice the
# violations (tracker-route-6).
export CTS_GATE_DIRECT = 16 ICGx1_ASAP7_75t_L
export CTS_GATE_BUFFER = $(CTS_BUF_LIST)
# The trees get no non-default rule: the double spacing of every gate tree's
# root net crowded those windows, and on the final revision the global router
# stopped (GRT-0183) on a gate copy's net beside a strap's via column.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list $(CTS_BUF_LIST) -apply_ndr none
# Early leaf groups get stages of the tree's buffer in front of their leaf
# driver, about 20 ps each at SS (cts_leaf_balance.tcl).
export CTS_LEAF_STAGE_PS = 20
export CTS_MACRO_GATE = ICGx4_ASAP7_75t_SL
# Clock nets may use M3. Held to M4 and up, the leaf nets of the west middle,
# where the request bus enters on M4, took detours of up to seven times their
# length at global route, and their flip-flops came 60 to 140 ps late.
export MIN_CLK_ROUTING_LAYER = M3
# The chains are stitched again after the tree, leaf group by leaf group,
# so that neighbours share a clock branch. On the same database the hold
# repair after the tree found 595 endpoints short of hold against some 6,300
# hold buffers on the placement's stitch.
export SCAN_RESTITCH = 1

# placement: one free site each side of every cell. Detailed routing's first
# pass over the packed scan flip-flops left 13,079 violations at 60% in 28 min
# on 10 threads without it (tracker-route-5), and 11,443 in 32 min on 8
# threads with it (tracker-place-6), at 48.9% placed.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# global routing offers less of M2 and M3 and more of M4 to M6 than the
# platform's even 0.25 (grt_layers.tcl, tracker-grt-1)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_layers.tcl

# repair: sign-off found a few input-port paths 8 ps short and a 91-load net
# 5 ps over the slew limit at FF, so both get margin here
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# before detailed routing, slew is repaired again on the global route with
# 35% in hand (drt_slew.tcl): the enable nets of the arrival clock gates, each
# fanning out to a gate and its copies, came out of the global route's repair
# at 320 ps and read up to 368 ps routed (tracker-route-8), and a repair after
# routing costs a second full detailed route here (tracker-eco-1) or stops in
# it (tracker-eco-2). With 20% in hand the worst of them read 254.7 ps (SS)
# and a 53-load net 237.2 ps (FF) on the global route, and 332.1 and 331.8 ps
# routed (tracker-route-9), 1.3 to 1.4 times the estimate; with 35% they read
# under 66 ps, for 131 more cells and the same setup and hold on the global
# route (tracker-slew-35)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/drt_slew.tcl
export DRT_SLEW_MARGIN = 35

# Detailed routing runs to its end. Stopped after its sixth pass, it left 426
# markers, and the routed ECO's route of their 252 nets swept the whole block
# like a first pass (4,266 violations at 60% after 13 minutes), where the
# route's own later passes work only where the markers are (tracker-route-10).
