FLOW_HOME ?= /opt/orfs/flow

PARTITION_WORK := build/sfe_partition
PARTITION_CONFIG := flow/sfe_partition/config.mk
PARTITION_FLOW := $(PARTITION_WORK)/flow
PARTITION_RESULTS := $(PARTITION_FLOW)/results/asap7/sfe_partition/base
# the partition rebuilds only for its own sources, as designs/sfe_partition.json lists them
PARTITION_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sfe_partition.json'))['files']))")
PARTITION_NUM_CORES ?= 8

# the platform overwrites DONT_USE_CELLS from a design config, so the list goes on the command line
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# the flow's goals within a stage run one at a time, since under make -j its make would start them together
PARTITION_ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/$(PARTITION_CONFIG) \
	WORK_HOME=$(CURDIR)/$(PARTITION_FLOW) \
	NUM_CORES=$(PARTITION_NUM_CORES) \
	DONT_USE_CELLS='$(PARTITION_DONT_USE)' \
	VERILOG_FILES='$(abspath $(PARTITION_RTL))'

PARTITION_STAGE = tclsh flow/lib/stage.tcl
PARTITION_SETTINGS = cores=$(PARTITION_NUM_CORES) dont_use=$(PARTITION_DONT_USE)

PARTITION_SYNTH_VARIABLES := DESIGN_* PLATFORM VERILOG_* SDC_* SRAM_VIEW ADDITIONAL_* CORNER* *_LIB_FILES ASAP7_USE_VT SYNTH_* ABC_* ADDER_MAP_FILE
PARTITION_SYNTH_FILES = $(PARTITION_RTL) constraints/sfe_partition_func.sdc flow/sfe_partition/sram_view.tcl

PARTITION_FLOORPLAN_VARIABLES := DIE_AREA CORE_AREA FOOTPRINT_TCL POST_FLOORPLAN_TCL MACRO_* PDN_TCL *_ROUTING_LAYER TAP*
PARTITION_FLOORPLAN_FILES = flow/sfe_partition/floorplan.tcl flow/sfe_partition/scan.tcl flow/sfe_partition/pdn.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl

PARTITION_PLACE_VARIABLES := PLACE_* GPL_* POST_GLOBAL_PLACE_TCL CELL_PAD_*
PARTITION_PLACE_FILES = flow/sfe_partition/stitch.tcl flow/lib/scan.tcl

PARTITION_CTS_VARIABLES := PARTITION_SDC *_CTS_* CTS_* SKIP_CTS_REPAIR_TIMING *_SLACK_MARGIN
PARTITION_CTS_FILES = flow/sfe_partition/clock_sinks.tcl flow/sfe_partition/clock.tcl flow/lib/clock.tcl flow/lib/scan.tcl

PARTITION_ROUTE_VARIABLES := *ROUTING_LAYER* *_GLOBAL_ROUTE_* *_DETAIL_ROUTE_* SKIP_INCREMENTAL_REPAIR DETAILED_ROUTE_* FILL_*
PARTITION_ROUTE_FILES =

PARTITION_FINAL_VARIABLES := *_FINAL_REPORT_* *_DENSITY_FILL_* GDS_*
PARTITION_FINAL_FILES =

# arguments are the stage, the stage before it, its config variables and files, and its clean and build targets
define partition_stage
	@if ! $(PARTITION_STAGE) check $(PARTITION_WORK)/stages $(1) '$(2)' $(PARTITION_CONFIG) '$(3)' '$(PARTITION_SETTINGS)' $(4); then \
		$(PARTITION_ORFS) $(5) && \
		$(PARTITION_ORFS) $(6) && \
		$(PARTITION_STAGE) stamp $(PARTITION_WORK)/stages $(1); \
	fi
endef

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-final partition-eco partition-swap partition-stream partition-abstract partition-early-abstract partition-routed-abstract partition-report partition-check partition-check-bad partition-picture partition-picture-routed

$(PARTITION_WORK)/views/fakeram_256x128.lib: flow/sfe_partition/sram_view.tcl
	mkdir -p $(dir $@)
	tclsh flow/sfe_partition/sram_view.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $@

partition-synth: $(PARTITION_WORK)/views/fakeram_256x128.lib
	$(call partition_stage,synth,,$(PARTITION_SYNTH_VARIABLES),$(PARTITION_SYNTH_FILES),clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish,do-yosys-canonicalize do-yosys do-1_synth)
	cp $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_RESULTS)/1_synth.v

partition-floorplan: partition-synth
	$(call partition_stage,floorplan,synth,$(PARTITION_FLOORPLAN_VARIABLES),$(PARTITION_FLOORPLAN_FILES),clean_floorplan clean_place clean_cts clean_route clean_finish,do-floorplan)

partition-place: partition-floorplan
	$(call partition_stage,place,floorplan,$(PARTITION_PLACE_VARIABLES),$(PARTITION_PLACE_FILES),clean_place clean_cts clean_route clean_finish,do-place)

partition-cts: partition-place
	$(call partition_stage,cts,place,$(PARTITION_CTS_VARIABLES),$(PARTITION_CTS_FILES),clean_cts clean_route clean_finish,do-cts)

partition-route: partition-cts
	$(call partition_stage,route,cts,$(PARTITION_ROUTE_VARIABLES),$(PARTITION_ROUTE_FILES),clean_route clean_finish,do-route)

partition-final: partition-route
	$(call partition_stage,final,route,$(PARTITION_FINAL_VARIABLES),$(PARTITION_FINAL_FILES),clean_finish,do-final do-gds)

PARTITION_ECO := $(PARTITION_WORK)/eco
PARTITION_ECO_CORES ?= 8
PARTITION_ECO_VARIABLES := ECO_* CORNERS *_LIB_FILES
PARTITION_ECO_FILES = flow/sfe_partition/eco.tcl flow/lib/eco_route.tcl flow/sfe_partition/eco_cleared_nets.txt flow/sfe_partition/rail_ends.tcl constraints/sfe_partition_func.sdc

# A route stopped by DRT-1231 starts again from the placed database with the named pins' nets cleared.
# P14's ECO stopped three times on the same flip-flop input, a net that the ECO had not touched.
partition-eco: partition-final
	@if ! $(PARTITION_STAGE) check $(PARTITION_WORK)/stages eco final $(PARTITION_CONFIG) '$(PARTITION_ECO_VARIABLES)' \
		'$(PARTITION_SETTINGS) eco_cores=$(PARTITION_ECO_CORES)' $(PARTITION_ECO_FILES); then \
		rm -rf $(PARTITION_ECO) && \
		$(PARTITION_ORFS) NUM_CORES=$(PARTITION_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/sfe_partition/eco.tcl RUN_LOG_NAME_STEM=7_eco && \
		for attempt in 1 2 3 4 5 6 7 8; do \
			before=$$(cat $(PARTITION_ECO)/cleared_nets.txt 2>/dev/null | wc -l); \
			if $(PARTITION_ORFS) NUM_CORES=$(PARTITION_ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_route.tcl \
				RUN_LOG_NAME_STEM=7_eco_route_$$attempt; then \
				break; \
			fi; \
			after=$$(cat $(PARTITION_ECO)/cleared_nets.txt 2>/dev/null | wc -l); \
			if [ $$after -le $$before ] || [ $$attempt -eq 8 ]; then exit 1; fi; \
		done && \
		$(PARTITION_STAGE) stamp $(PARTITION_WORK)/stages eco; \
	fi

# drivers of nets over the slew limit take the SLVT flavour, which changes no wire
partition-swap: partition-eco
	@if ! $(PARTITION_STAGE) check $(PARTITION_WORK)/stages swap eco $(PARTITION_CONFIG) 'ECO_*' '$(PARTITION_SETTINGS)' \
		flow/sfe_partition/swap.tcl; then \
		$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sfe_partition/swap.tcl RUN_LOG_NAME_STEM=8_swap && \
		$(PARTITION_STAGE) stamp $(PARTITION_WORK)/stages swap; \
	fi

# the layout is streamed again from a DEF in which folded end segments stand as wires of their own
partition-stream: partition-swap
	@if ! $(PARTITION_STAGE) check $(PARTITION_WORK)/stages stream swap $(PARTITION_CONFIG) 'GDS_*' '$(PARTITION_SETTINGS)' \
		flow/sfe_partition/stream.tcl flow/lib/split_short_segments.py; then \
		$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sfe_partition/stream.tcl RUN_LOG_NAME_STEM=8_stream && \
		$(PARTITION_STAGE) stamp $(PARTITION_WORK)/stages stream; \
	fi

# one session a corner, because with several corners loaded every view gets the slow clock-to-output
# arguments are the source stage, its folder and the folder of the views
define partition_views
	for corner in slow typ fast; do \
		$(PARTITION_ORFS) run CORNERS=$$corner ABSTRACT_SOURCE=$(1) ABSTRACT_DIR=$(CURDIR)/$(2) ABSTRACT_VIEWS=$(CURDIR)/$(3) \
			RUN_LOG_NAME_STEM=abstract_$(1)_$$corner RUN_SCRIPT=$(CURDIR)/flow/sfe_partition/abstract.tcl || exit 1; \
	done
endef

# sign-off reads the views of the partition after its ECO. The top is placed against views taken after the
# partition's clock tree, and builds its clock tree against views of the routed partition, whose clock the ECO leaves alone.
partition-abstract: partition-swap
	$(call partition_views,8_swap,$(PARTITION_ECO),$(PARTITION_WORK)/views)

partition-early-abstract: partition-cts
	$(call partition_views,4_cts,$(PARTITION_RESULTS),$(PARTITION_WORK)/early_views)

partition-routed-abstract: partition-final
	$(call partition_views,6_final,$(PARTITION_RESULTS),$(PARTITION_WORK)/routed_views)

PARTITION_REPORT_STAGE ?= 3_place
PARTITION_REPORT_MODE ?= func
partition-report:
	$(PARTITION_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/sfe_partition/report.tcl REPORT_STAGE=$(PARTITION_REPORT_STAGE) \
		REPORT_MODE=$(PARTITION_REPORT_MODE) RUN_LOG_NAME_STEM=$(PARTITION_REPORT_STAGE)_$(PARTITION_REPORT_MODE)_report

partition-check: partition-place
	CHECK_DATABASE=$(PARTITION_RESULTS)/3_place.odb CHECK_CONFIG=$(PARTITION_CONFIG) \
		openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# the check must fail on a partition with a turned SRAM, a pin off the south edge, a broken chain and M7 routing
PARTITION_BAD_CASE := tests/cases/check_floorplan_bad
partition-check-bad: partition-place
	CHECK_SOURCE=$(PARTITION_RESULTS)/3_place.odb CHECK_DATABASE=$(PARTITION_WORK)/check_bad.odb \
		openroad -exit -no_splash -no_init $(PARTITION_BAD_CASE)/damage.tcl
	CHECK_DATABASE=$(PARTITION_WORK)/check_bad.odb CHECK_CONFIG=$(PARTITION_BAD_CASE)/config.mk \
		openroad -exit -no_splash -no_init scripts/check_floorplan.tcl > $(PARTITION_WORK)/check_bad.log 2>&1; \
		test $$? -eq 1
	while read -r line; do grep -qF "$$line" $(PARTITION_WORK)/check_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(PARTITION_BAD_CASE)/expected.txt
	@echo "check_floorplan failed on the bad partition as it should"

partition-picture: partition-place
	PICTURE_DATABASE=$(PARTITION_RESULTS)/3_place.odb PICTURE_FILE=runs/sfe_partition_placed.png \
		openroad -python -exit -no_splash flow/lib/picture.py

partition-picture-routed: partition-stream
	klayout -zz -rd gds=$(PARTITION_ECO)/sfe_partition.gds -rd png=runs/sfe_partition_routed.png -rd width=2000 -rd height=1030 \
		-r flow/lib/gds_picture.py
