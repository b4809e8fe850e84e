PARTITION_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(PARTITION_DIR)/../..)
LIBRARY_DIR := $(PROJECT_DIR)/flow/lib
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# design
export DESIGN_NAME = sfe_partition
export DESIGN_NICKNAME = sfe_partition
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/sfe_partition_func.sdc
export SDC_SCAN_FREE = 1

# the SRAM has only a typical view, and its timing serves every corner
export SRAM_VIEW = $(PROJECT_DIR)/build/sfe_partition/views/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_VIEW)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEW)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0

# floorplan
# the first placement held 11,342 um2 of cells, taps and SRAMs, so 54% needs 21,004 um2 of core,
# which at 384 rows (103.68 um) is 3,752 sites (202.608 um) wide
export DIE_AREA = 0 0 203.688 104.76
export CORE_AREA = 0.54 0.54 203.148 104.22
export FOOTPRINT_TCL = $(PARTITION_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/scan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(PARTITION_DIR)/stitch.tcl

# clock tree
export PARTITION_SDC = $(PROJECT_DIR)/constraints/sfe_partition_func.sdc
export PRE_CTS_TCL = $(PARTITION_DIR)/clock_sinks.tcl
export POST_CTS_TCL = $(PARTITION_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the gated branches hang on the same levels as the register tree, so port registers stay near the mean arrival
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
# flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 5

# views
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_VIEW)

# eco
# the flow's final extraction uses the same rules and via resistances as sign-off's, so its SPEF stands in for sign-off's
export ECO_SOURCE = $(RESULTS_DIR)/6_final.odb
export ECO_SPEF = $(RESULTS_DIR)/6_final.spef
export ECO_DIR = $(PROJECT_DIR)/build/sfe_partition/eco
export ECO_SDC = $(PARTITION_SDC)
export ECO_SETUP_MARGIN = 10
# sign-off read P14's hold 4.79 ps where the ECO had repaired to 6 ps, so the ECO keeps 8 ps
export ECO_HOLD_MARGIN = 8
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_RAIL_ENDS = $(PROJECT_DIR)/flow/sfe_partition/rail_ends.tcl
