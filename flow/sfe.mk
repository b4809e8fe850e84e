FLOW_HOME ?= /opt/orfs/flow

TOP_WORK := build/sfe
TOP_CONFIG := flow/sfe/config.mk
TOP_RESULTS := $(TOP_WORK)/flow/results/asap7/sfe/base
TOP_RTL ?= $(shell tclsh flow/sfe/rtl_files.tcl rtl)
TOP_VIEWS ?= build/sfe_partition/routed_views
TOP_EARLY_VIEWS ?= build/sfe_partition/early_views
TOP_PARTITION_GDS ?= build/sfe_partition/eco/sfe_partition.gds
TOP_NUM_CORES ?= 8

# the platform overwrites DONT_USE_CELLS from a design config, so the list goes on the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the flow's goals within a stage run one at a time, since under make -j its make would start them together
TOP_ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	WORK_HOME=$(CURDIR)/$(TOP_WORK)/flow \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	PARTITION_GDS=$(abspath $(TOP_PARTITION_GDS)) \
	VERILOG_FILES='$(abspath $(TOP_RTL))'

TOP_STAGE = tclsh flow/lib/stage.tcl
TOP_STAGES = $(TOP_WORK)/stages
TOP_SETTINGS = cores=$(TOP_NUM_CORES) dont_use=$(TOP_DONT_USE)
# the flow library files that the floorplan and placement scripts source
TOP_LIBRARY = flow/lib/top.tcl flow/lib/scan.tcl
TOP_EARLY_PARTITION_VIEWS = $(TOP_EARLY_VIEWS)/sfe_partition.lef $(TOP_EARLY_VIEWS)/sfe_partition_slow.lib $(TOP_EARLY_VIEWS)/sfe_partition_fast.lib
TOP_PARTITION_VIEWS = $(TOP_VIEWS)/sfe_partition.lef $(TOP_VIEWS)/sfe_partition_slow.lib $(TOP_VIEWS)/sfe_partition_fast.lib

TOP_SYNTH_VARIABLES := DESIGN_* PLATFORM VERILOG_* SDC_* ADDITIONAL_LEFS ADDITIONAL_LIBS CORNER* *_LIB_FILES ASAP7_USE_VT SYNTH_* ABC_* ADDER_MAP_FILE
TOP_SYNTH_FILES = $(TOP_RTL) constraints/sfe_func.sdc $(TOP_EARLY_PARTITION_VIEWS)

TOP_FLOORPLAN_VARIABLES := TOP_* DIE_AREA CORE_AREA FOOTPRINT_TCL POST_FLOORPLAN_TCL PDN_TCL *_ROUTING_LAYER TAP*
TOP_FLOORPLAN_FILES = flow/sfe/floorplan.tcl flow/sfe/scan.tcl flow/sfe/pdn.tcl flow/sfe/bumps.csv $(TOP_LIBRARY)

TOP_PLACE_VARIABLES := PLACE_* GPL_* PRE_GLOBAL_PLACE_* POST_GLOBAL_PLACE_* PRE_DETAIL_PLACE_* CELL_PAD_*
TOP_PLACE_FILES = flow/sfe/global_place.tcl flow/sfe/stitch.tcl flow/sfe/detail_place.tcl $(TOP_LIBRARY)

TOP_CTS_VARIABLES := CTS_* PRE_CTS_* POST_CTS_* SKIP_CTS_REPAIR_TIMING *_SLACK_MARGIN
TOP_CTS_FILES = flow/sfe/clock_setup.tcl flow/sfe/clock.tcl flow/lib/clock.tcl constraints/sfe_func.sdc $(TOP_PARTITION_VIEWS)

TOP_GRT_VARIABLES := *ROUTING_LAYER* *_GLOBAL_ROUTE_* GLOBAL_ROUTE_* SKIP_INCREMENTAL_REPAIR SKIP_ANTENNA_* *_ANTENNAS_*
TOP_GRT_FILES = flow/sfe/global_route.tcl

TOP_ROUTE_VARIABLES := *_DETAIL_ROUTE_* DETAILED_ROUTE_* FILL_*
TOP_ROUTE_FILES =

TOP_FINAL_VARIABLES := *_FINAL_REPORT_* *_DENSITY_FILL_* GDS_* ADDITIONAL_GDS
TOP_FINAL_FILES = flow/sfe/final_report.tcl $(TOP_PARTITION_GDS)

# the stages up to placement read the partition's early views, and the later ones the views of the routed partition
TOP_ORFS_EARLY = $(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_EARLY_VIEWS))

# top_stage: stage, previous stage, variables, files, clean targets, build targets
define top_stage
	@if ! $(TOP_STAGE) check $(TOP_STAGES) $(1) '$(2)' $(TOP_CONFIG) '$(3)' '$(TOP_SETTINGS)' $(4); then \
		$(TOP_ORFS) $(5) && \
		$(if $(filter synth floorplan place,$(1)),$(TOP_ORFS_EARLY),$(TOP_ORFS)) $(6) && \
		$(TOP_STAGE) stamp $(TOP_STAGES) $(1); \
	fi
endef

TOP_ECO := $(TOP_WORK)/eco
TOP_ECO_SECOND := $(TOP_ECO)/second
# the closing ECO runs alone on the machine, so its router takes all but one core
TOP_ECO_CORES ?= 14
TOP_SIGNOFF_VIEWS ?= build/sfe_partition/views

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-second top-hold-swap top-stream top-clock-figures top-report top-bumps top-check top-check-faults top-picture top-picture-routed

top-synth: partition-early-abstract
	$(call top_stage,synth,,$(TOP_SYNTH_VARIABLES),$(TOP_SYNTH_FILES),clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(call top_stage,floorplan,synth,$(TOP_FLOORPLAN_VARIABLES),$(TOP_FLOORPLAN_FILES),clean_floorplan clean_place clean_cts clean_route clean_finish,do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,floorplan,$(TOP_PLACE_VARIABLES),$(TOP_PLACE_FILES),clean_place clean_cts clean_route clean_finish,do-place)

top-cts: top-place partition-routed-abstract
	$(call top_stage,cts,place,$(TOP_CTS_VARIABLES),$(TOP_CTS_FILES),clean_cts clean_route clean_finish,do-cts)

top-grt: top-cts
	$(call top_stage,grt,cts,$(TOP_GRT_VARIABLES),$(TOP_GRT_FILES),clean_route clean_finish,do-5_1_grt)

top-route: top-grt
	$(call top_stage,route,grt,$(TOP_ROUTE_VARIABLES),$(TOP_ROUTE_FILES),clean_finish,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

top-final: top-route partition-stream
	$(call top_stage,final,route,$(TOP_FINAL_VARIABLES),$(TOP_FINAL_FILES),clean_finish,do-final)

# eco_route: ECO folder and log name. A route stopped by DRT-1231 starts again with more nets cleared.
# The first round of release 1.1's release run stopped three times, each time on another untouched flip-flop
# pin, two of them with no new cell within 3 um, so a round may take up to eight sessions.
define eco_route
	for attempt in 1 2 3 4 5 6 7 8; do \
		before=$$(cat $(1)/cleared_nets.txt 2>/dev/null | wc -l); \
		if $(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) NUM_CORES=$(TOP_ECO_CORES) ECO_DIR=$(abspath $(1)) \
			run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=$(2)_$$attempt; then \
			break; \
		fi; \
		after=$$(cat $(1)/cleared_nets.txt 2>/dev/null | wc -l); \
		if [ $$after -le $$before ] || [ $$attempt -eq 8 ]; then exit 1; fi; \
	done
endef

TOP_ECO_INPUTS = flow/sfe/eco.tcl flow/sfe/partition_margin.tcl flow/lib/eco_route.tcl flow/sfe/eco_cleared_nets.txt flow/sfe/net_names.tcl constraints/sfe_func.sdc \
	$(TOP_SIGNOFF_VIEWS)/sfe_partition_slow.lib $(TOP_SIGNOFF_VIEWS)/sfe_partition_fast.lib

# the closing ECO repairs the routed top against the views that sign-off reads
top-eco: top-final partition-abstract
	@if ! $(TOP_STAGE) check $(TOP_STAGES) eco final $(TOP_CONFIG) 'ECO_* CORNERS *_LIB_FILES' \
		'$(TOP_SETTINGS) eco_cores=$(TOP_ECO_CORES)' flow/sfe/eco_extract.tcl $(TOP_ECO_INPUTS); then \
		rm -rf $(TOP_ECO) && \
		$(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) NUM_CORES=$(TOP_ECO_CORES) \
			run RUN_SCRIPT=$(CURDIR)/flow/sfe/eco_extract.tcl RUN_LOG_NAME_STEM=7_eco_extract && \
		$(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) NUM_CORES=$(TOP_ECO_CORES) \
			run RUN_SCRIPT=$(CURDIR)/flow/sfe/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
		$(call eco_route,$(TOP_ECO),7_eco_route) && \
		$(TOP_STAGE) stamp $(TOP_STAGES) eco; \
	fi

# eco_round: stage, previous stage, folder of the previous round, folder, log name, ECO settings of the round
define eco_round
	@if ! $(TOP_STAGE) check $(TOP_STAGES) $(1) $(2) $(TOP_CONFIG) 'ECO_* CORNERS *_LIB_FILES' \
		'$(TOP_SETTINGS) eco_cores=$(TOP_ECO_CORES)$(if $(6), $(6))' $(TOP_ECO_INPUTS); then \
		rm -rf $(4) && mkdir -p $(4) && \
		cp $(3)/7_eco.spef $(4)/7_eco_source.spef && \
		$(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) NUM_CORES=$(TOP_ECO_CORES) $(6) \
			ECO_SOURCE=$(abspath $(3))/7_eco.odb ECO_DIR=$(abspath $(4)) \
			run RUN_SCRIPT=$(CURDIR)/flow/sfe/eco.tcl RUN_LOG_NAME_STEM=$(5) && \
		$(call eco_route,$(4),$(5)_route) && \
		$(TOP_STAGE) stamp $(TOP_STAGES) $(1); \
	fi
endef

# The second round repairs the routed and extracted result of the first. A round's repair times a net that it
# changes on an estimate, which read slower than the routed wires, and its route also rewires untouched nets nearby,
# so the second round buffers its hold endpoints from a fresh timing of the extraction before any other repair. It
# first removes each hold buffer whose loads keep 7.5 ps of hold slack at both corners without it, since global
# routing's repair times hold on estimated wires. The loads that the recovery left at 8 ps or more in the release
# run R4 read 3.76 ps or more at sign-off, so 7.5 ps leaves them above release 1.1's hold goal of 2.15 ps.
# Its setup margin of 30 ps lies 8.6 ps above release 1.1's goal, since sign-off picks the port budgets'
# reference register at each corner alone and the ECO one for both.
top-eco-second: top-eco
	$(call eco_round,second,eco,$(TOP_ECO),$(TOP_ECO_SECOND),7_eco_second,ECO_ENDPOINTS_FIRST=1 ECO_HOLD_RECOVERY=7.5 ECO_SETUP_MARGIN=30)

# The second round's route moves wires that no repair has timed. Routed on R4's first round, it left a path
# without hold buffers at +1.33 ps against the 3 ps margin, so the cells of such paths take a slower flavour,
# which changes no wire.
TOP_SWAP_SETTINGS := ECO_SETUP_MARGIN=30
top-hold-swap: top-eco-second
	@if ! $(TOP_STAGE) check $(TOP_STAGES) hold second $(TOP_CONFIG) 'ECO_* CORNERS *_LIB_FILES' \
		'$(TOP_SETTINGS) $(TOP_SWAP_SETTINGS)' flow/sfe/hold_swap.tcl flow/sfe/partition_margin.tcl constraints/sfe_func.sdc \
		$(TOP_SIGNOFF_VIEWS)/sfe_partition_slow.lib $(TOP_SIGNOFF_VIEWS)/sfe_partition_fast.lib; then \
		$(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) ECO_DIR=$(abspath $(TOP_ECO_SECOND)) $(TOP_SWAP_SETTINGS) \
			run RUN_SCRIPT=$(CURDIR)/flow/sfe/hold_swap.tcl RUN_LOG_NAME_STEM=8_hold_swap && \
		$(TOP_STAGE) stamp $(TOP_STAGES) hold; \
	fi

top-stream: top-hold-swap partition-stream
	@if ! $(TOP_STAGE) check $(TOP_STAGES) stream hold $(TOP_CONFIG) 'GDS_* ADDITIONAL_GDS' '$(TOP_SETTINGS)' \
		flow/sfe/names.tcl flow/sfe/net_names.tcl flow/sfe/stream.tcl flow/lib/split_short_segments.py $(TOP_PARTITION_GDS); then \
		$(TOP_ORFS) ECO_DIR=$(abspath $(TOP_ECO_SECOND)) run RUN_SCRIPT=$(CURDIR)/flow/sfe/names.tcl RUN_LOG_NAME_STEM=8_names && \
		$(TOP_ORFS) ECO_DIR=$(abspath $(TOP_ECO_SECOND)) run RUN_SCRIPT=$(CURDIR)/flow/sfe/stream.tcl RUN_LOG_NAME_STEM=8_stream && \
		$(TOP_STAGE) stamp $(TOP_STAGES) stream; \
	fi

# insertion delay of the top's registers and the partitions' clock pins at SS and FF, one session a corner
top-clock-figures: top-hold-swap
	for corner in slow fast; do \
		$(TOP_ORFS) PARTITION_VIEWS=$(abspath $(TOP_SIGNOFF_VIEWS)) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/sfe/clock_figures.tcl \
			RUN_LOG_NAME_STEM=clock_figures_$$corner CLOCK_DATABASE=$(abspath $(TOP_ECO_SECOND))/8_hold.odb \
			CLOCK_SPEF=$(abspath $(TOP_ECO_SECOND))/8_hold.spef CLOCK_FIGURES=$(abspath $(TOP_ECO_SECOND))/clock_$$corner.txt || exit 1; \
		cat $(TOP_ECO_SECOND)/clock_$$corner.txt; \
	done

# reports for one stage, 3_place by default, without rebuilding it
TOP_REPORT_STAGE ?= 3_place
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sfe/report.tcl REPORT_STAGE=$(TOP_REPORT_STAGE) \
		RUN_LOG_NAME_STEM=$(TOP_REPORT_STAGE)_report

# the bump map is committed, and this rewrites it from the gridded floorplan
top-bumps: top-floorplan
	openroad -exit -no_splash -no_init -threads $(TOP_NUM_CORES) flow/sfe/bumps.tcl -db $(TOP_RESULTS)/2_floorplan.odb

top-check: top-place
	openroad -exit -no_splash -no_init scripts/check_top_floorplan.tcl -db $(TOP_RESULTS)/3_place.odb

# the check must fail on a placed top with known faults
top-check-faults: top-place
	@if TOP_CHECK_CASE=tests/cases/top_floorplan_faults.tcl openroad -exit -no_splash -no_init \
		scripts/check_top_floorplan.tcl -db $(TOP_RESULTS)/3_place.odb > $(TOP_WORK)/check_faults.log 2>&1; then \
		cat $(TOP_WORK)/check_faults.log; echo "the floorplan check passed a top with faults"; exit 1; \
	fi
	grep -E '^FAIL|passed' $(TOP_WORK)/check_faults.log

top-picture: top-place
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/sfe/picture.tcl

top-picture-routed: top-stream
	klayout -zz -rd gds=$(TOP_ECO_SECOND)/sfe.gds -rd png=runs/sfe_routed.png -rd width=3200 -rd height=1040 \
		-r flow/lib/gds_picture.py
