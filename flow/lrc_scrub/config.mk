export DESIGN_NAME = lrc_scrub
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(RTL_DIR)/lrc_pkg.sv \
  $(RTL_DIR)/lrc_clock_gate.sv \
  $(sort $(wildcard $(RTL_DIR)/lrc_scrub*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/lrc_scrub.flow.sdc

# The partitions stand in as hardened macros, from the views that make
# views-early writes. Their Liberty also blackboxes their RTL in synthesis.
# The SRAMs are inside the partitions, so none is read here.
REVISION ?= base
BLOCK_VIEWS ?= $(PROJECT_DIR)/build/views/$(REVISION)
export ADDITIONAL_LEFS = $(BLOCK_VIEWS)/lrc_lane.lef $(BLOCK_VIEWS)/lrc_tracker.lef
export ADDITIONAL_LIBS = $(BLOCK_VIEWS)/lrc_lane_slow.lib $(BLOCK_VIEWS)/lrc_tracker_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(BLOCK_VIEWS)/lrc_lane_fast.lib $(BLOCK_VIEWS)/lrc_tracker_fast.lib

# floorplan: the die follows the partitions' abstracts, so the script runs
# before initialize_floorplan for the outline and after it for the partitions
# and pins
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan_top.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_feed_rows.tcl
# The partitions are fixed before macro placement, which then only checks
# them, and the stock halo of 10 um would not fit the tracker into the core.
export MACRO_PLACE_HALO = 2 2

# placement: repair buffers that land over a partition need up to half its
# width to reach a row
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 50}

# The final revision's top has 13% more cells, and at the base's target
# density of 0.60 global placement packed the coefficient table's 31 clock
# gates and their trees into 8 x 7 um on the spine, where the structure's
# clock branch then found no room on M4 and up and was guided 160 um round
# lane 3 on M2 and M3 (top-final-1: setup -394.8 ps, hold -242.4 ps before
# repair). At 0.45 the gates spread over 11.5 x 7.3 um and the branch keeps
# to M4 and M6 (trial top-final-density: setup -86.8 ps on a logic path,
# hold -19.1 ps before repair). Padding the clock gates alone in the tree's
# legalization sent the branch 150 um round on M4 and M5 (setup -265.1 ps).
ifeq ($(REVISION),final)
export PLACE_DENSITY = 0.45
endif

# repair: the ingress data runs about 115 um from the west edge to the lanes,
# and a BUFx2 that repair_design placed for the estimated wire drove 0.373 ns
# at SS once routed (top-signoff-2, limit 0.32 ns), so the repairs before
# routing and in the routed ECO keep 20% of the limit in hand
export SLEW_MARGIN = 20
# the ingress and spine wires get repeaters at placement, one stage at most
# 80 um long (plan, "Timing budgets")
export WIRE_STAGE_LENGTH = 80
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/repeaters_top.tcl
export CAP_MARGIN = 20
export ECO_SLEW_MARGIN = 20

# routing: M7 crosses the partitions north-south, M8 and M9 carry power only
export MAX_ROUTING_LAYER = M7
# Detailed routing reached 4 markers in five passes (1 h 54 min on four
# threads) and its stubborn-tile passes then took over ten minutes each
# without a change (top-route-7). It stops after the sixth pass, and the
# routed ECO routes the nets in its last markers again.
export DETAILED_ROUTE_END_ITERATION = 6

# clock tree: the builder builds the trees below the clock gates only, and
# cts_structure.tcl builds everything above them from like buffers: a trunk
# from the port to one balance point on the spine and matched branches to
# every partition and leaf group, balanced at SS and FF against the means in
# the partitions' views (top-clock-1)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -delay_buffer_derate 0
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_top.tcl

# finishing: the final report's IR analysis needs M8 and M9 resistances
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_top.tcl
# the partitions' layouts, from their hand-off views, go into the top's GDS
export ADDITIONAL_GDS = $(BLOCK_VIEWS)/lrc_lane.gds $(BLOCK_VIEWS)/lrc_tracker.gds

# routed ECO: flat timing read hold up to 19 ps worse than this level's timing
# against the partitions' views (tracker report register to egress), so the
# repair counts the partitions' arcs 8% early, about 25 ps on the tracker's
# clock-to-output
export ECO_HOLD_MARGIN = 10
# flat timing still read -14.1 ps of hold at FF from the tracker's report
# registers to the egress column behind +2.0 ps at this level with 0.92
# (flat-timing-3), so the partitions' arcs count 18% early
export ECO_PARTITION_EARLY_DERATE = 0.82
# flat timing read -5.3 ps of hold at FF from scan_in[1] to a coefficient
# register behind +9.4 ps at this level (flat-timing-5): the input delays
# count from a register with an earlier clock in the flat netlist, about 15 ps
# here, so the repair takes the scan input ports' earliest arrival 20 ps
# earlier. On every input, the hold buffers that it put on reverify_ready
# (about 60 ps) left that port's path to a clock gate at -26.5 ps of setup
# after the first routed pass (top-eco-4, stopped), so it stays with the scan
# inputs, where flat timing found the miss.
export ECO_PORT_HOLD_MARGIN = 20
export ECO_PORT_HOLD_PORTS = scan_in*
# Stages of the clock structure's buffer in front of the tracker's clock pin
# (eco_repair.tcl). On top-route-13's routed database with the routed
# tracker of tracker-route-16, the instance means (make clock-means-lrc_scrub)
# spread 35.4 ps at SS and 35.1 ps at FF against the plan's 20, the tracker
# earliest (429.4 and 284.7 ps) and lanes 0 and 2 latest. A stage adds about
# 18 ps at SS and 12 ps at FF (top-eco-6), so one stage leaves 22.6 ps at FF
# and two bring the spread to 16.7 and 18.3 ps. The tracker of the current
# RTL has a later tree of its own, and with the two stages its flip-flops'
# mean came 45 ps after the other instances' at SS and the flat skew to
# 100.6 ps (flat-timing-9), so the stages are left out. The final revision's
# branches and partitions differ, so its stages are set from its own routed
# database.
# dummy loads of the tree builder on a cluster net of the clock structure
# (eco_repair.tcl), as found in top-signoff-4's build
export ECO_CLOCK_LOAD_NETS = clock_cluster_2_net

# the grid above the signal layers was widened after routing (flat IR analysis),
# so the routed ECO builds it again from PDN_TCL
export ECO_PDN = 1
