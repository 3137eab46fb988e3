export DESIGN_NAME = lrc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export VERILOG_FILES = $(RTL_DIR)/lrc_pkg.sv \
  $(RTL_DIR)/lrc_clock_gate.sv \
  $(RTL_DIR)/lrc_bank_128x64.sv \
  $(sort $(wildcard $(RTL_DIR)/lrc_lane*.sv)) \
  $(RTL_DIR)/lrc_gf_multiply.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/lrc_lane.flow.sdc

export ADDITIONAL_LEFS = $(MACRO_LEF_DIR)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_DIR)/fakeregfile_128x64.lib

# floorplan: 125 x 73 um in the plan
export OUTLINE_ASPECT = 0.584
# frozen with the RTL: the base netlist at 50% (die 109.674 x 65.070 um)
export OUTLINE_CORE = 107.514 62.910
export OUTLINE_MAX_UTILIZATION = 56
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan_lane.tcl
# pins from the frozen pin map; the io placer then has none left to place
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins_map.tcl

# supply: the final revision's sign-off found 1.39% of static drop on VDD in
# the row under the banks' halo (y 28.35 um), where the core's M5 straps
# stopped 2 um short of the banks and the row's rails reached a via stack only
# at the ends of each bank (the base's 0.63% sat in the same row). The core
# grid reaches 1 um from the banks, as in the tracker.
ifeq ($(REVISION),final)
export PDN_MACRO_HALO = 1
endif

# The chains are stitched again after the tree, leaf group by leaf group, so
# that neighbours share a clock branch. On the signed-off base lane's placed
# database the tree then needed 129 hold buffers instead of 455, with 2.3%
# less cell area at the same timing (lane-cts-2).
export SCAN_RESTITCH = 1
