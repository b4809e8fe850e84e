export DESIGN_NAME = sfe
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# partition views

export PARTITION_VIEWS ?= $(TOP_ROOT)/build/sfe_partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/sfe_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/sfe_partition_slow.lib

# synthesis
# sfe_partition has a Liberty view here, so synthesis reads it as a black box.

export VERILOG_FILES ?= $(shell tclsh $(TOP_ROOT)/flow/sfe/rtl_files.tcl $(TOP_ROOT)/rtl)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_ROOT)/constraints/sfe_func.sdc
export SDC_SCAN_FREE = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# timing corners

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sfe_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/sfe_partition_fast.lib

# floorplan
# the partitions stand flush with the die edges. The spine between the rows starts on the first row
# boundary above the south row, and the floorplan keeps rows only there.

export TOP_CHANNEL = 6.48
export TOP_SPINE = 55.08
TOP_OUTLINE := $(shell awk -v channel=$(TOP_CHANNEL) -v spine=$(TOP_SPINE) \
  '/^ *SIZE/ { printf "%.3f %.3f", 4 * $$2 + 3 * channel, 2 * int($$4 / 0.27 + 0.9999) * 0.27 + spine; exit }' \
  $(PARTITION_VIEWS)/sfe_partition.lef)
export DIE_AREA = 0 0 $(TOP_OUTLINE)
export CORE_AREA = 0 0 $(TOP_OUTLINE)
export FOOTPRINT_TCL = $(TOP_ROOT)/flow/sfe/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/sfe/scan.tcl
export TOP_BUMPS = $(TOP_ROOT)/flow/sfe/bumps.csv
export PDN_TCL = $(TOP_ROOT)/flow/sfe/pdn.tcl

# placement

export PLACE_DENSITY = 0.60
# the spine is 12% full, and with the partitions obstructed on every routing layer the routability mode
# kept inflating and reverting without converging, so placement is driven by wire length and timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/sfe/global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/flow/sfe/stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/sfe/detail_place.tcl

# clock tree
# the tree builder puts the partitions' clock pins on a tree of their own and balances it against
# the registers with the insertion delay that the partitions' Liberty views give

export PRE_CTS_TCL = $(TOP_ROOT)/flow/sfe/clock_setup.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/sfe/clock.tcl
export CTS_SDC = $(TOP_ROOT)/constraints/sfe_func.sdc
export ECO_SDC = $(CTS_SDC)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export HOLD_SLACK_MARGIN = 5

# routing

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/sfe/global_route.tcl

# final

export PARTITION_GDS ?= $(TOP_ROOT)/build/sfe_partition/flow/results/asap7/sfe_partition/base/6_final.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
export PRE_FINAL_REPORT_TCL = $(TOP_ROOT)/flow/sfe/final_report.tcl

# eco
# the routed top is repaired against the partition views that sign-off reads

export ECO_SOURCE = $(RESULTS_DIR)/6_final.odb
export TOP_NET_NAMES = $(TOP_ROOT)/flow/sfe/net_names.tcl
export ECO_DIR = $(TOP_ROOT)/build/sfe/eco
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN = 3
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Flat timing read the hold checks at the partitions' inputs up to 13.6 ps tighter than the fast view at FF in
# the release run R4, at partition1's scan_in[0] in shift mode, and the ECO keeps 15 ps more at every one.
export ECO_PARTITION_HOLD_MARGIN = 15
