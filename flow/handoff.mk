# the top's signed-off run: its database, DEF, netlist and GDS where the run kept it, and sign-off's parasitics
HANDOFF_TOP_RUN ?= $(TOP_ECO_SECOND)
HANDOFF_TOP_DATABASE ?= $(HANDOFF_TOP_RUN)/8_names.odb
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP_RUN)/8_names.def
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_RUN)/8_names.v
HANDOFF_TOP_GDS ?= $(wildcard $(HANDOFF_TOP_RUN)/sfe.gds)
HANDOFF_TOP_PARASITICS ?= build/signoff/sfe/parasitics

# the partition's signed-off ECO database and the views written from it
HANDOFF_PARTITION_DATABASE ?= build/sfe_partition/eco/8_swap.odb
HANDOFF_PARTITION_SPEF ?= build/sfe_partition/eco/8_swap.spef
HANDOFF_PARTITION_VIEWS ?= build/sfe_partition/views
HANDOFF_PARTITION_GDS ?= build/sfe_partition/eco/sfe_partition.gds

HANDOFF_THREADS := 4
HANDOFF_WORK := build/handoff/work
HANDOFF_TOP := build/handoff/sfe
HANDOFF_PARTITION := build/handoff/sfe_partition
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow typical fast

HANDOFF_TOP_VIEWS := $(HANDOFF_TOP)/sfe.gds $(HANDOFF_TOP)/sfe.lef $(HANDOFF_TOP)/sfe.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/sfe_$(corner).lib) \
	$(HANDOFF_TOP)/sfe_slow.spef $(HANDOFF_TOP)/sfe_fast.spef \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/sfe_$(mode).sdc)
HANDOFF_PARTITION_FILES := $(HANDOFF_PARTITION)/sfe_partition.gds $(HANDOFF_PARTITION)/sfe_partition.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PARTITION)/sfe_partition_$(corner).lib)
HANDOFF_ARRIVALS := $(foreach level,sfe sfe_partition,$(HANDOFF_WORK)/$(level)_slow.arrival $(HANDOFF_WORK)/$(level)_fast.arrival)

# the flow's corner names and sign-off's parasitics for each view corner
handoff_flow_corner_slow := slow
handoff_flow_corner_typical := typ
handoff_flow_corner_fast := fast
handoff_parasitics_slow := SS
handoff_parasitics_typical := TT
handoff_parasitics_fast := FF

HANDOFF_ORFS = $(TOP_ORFS) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/sfe \
	PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_VIEWS)) PARTITION_GDS=$(abspath $(HANDOFF_PARTITION_GDS)) \
	TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_PARTITION_VIEWS))/sfe_partition_typical.lib'
HANDOFF_PARTITION_ORFS = $(PARTITION_ORFS) NUM_CORES=$(HANDOFF_THREADS) WORK_HOME=$(CURDIR)/$(HANDOFF_WORK)/sfe_partition

.PHONY: handoff handoff-views handoff-check handoff-check-bad bump-map

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# the inputs of the views, by content
handoff-views: $(HANDOFF_TOP_VIEWS) $(HANDOFF_PARTITION_FILES)
	@ls -l $^
	sha256sum $(HANDOFF_TOP_DATABASE) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_GDS) \
		$(addprefix $(HANDOFF_TOP_PARASITICS)/,SS.spef TT.spef FF.spef) $(HANDOFF_PARTITION_DATABASE) $(HANDOFF_PARTITION_SPEF) \
		$(HANDOFF_PARTITION_GDS) $(wildcard $(HANDOFF_PARTITION_VIEWS)/sfe_partition*) > build/handoff/sources.txt

# top

# a run that kept no GDS has its DEF streamed again with the partition's GDS merged in, as the top's final stage does
HANDOFF_STREAM := $(HANDOFF_WORK)/sfe/results/asap7/sfe/base
HANDOFF_STREAM_LOG := $(HANDOFF_WORK)/sfe/logs/asap7/sfe/base

ifeq ($(HANDOFF_TOP_GDS),)
$(HANDOFF_TOP)/sfe.gds: $(HANDOFF_TOP_DEF) $(HANDOFF_PARTITION_GDS)
	mkdir -p $(HANDOFF_STREAM) $(HANDOFF_STREAM_LOG) $(dir $@)
	cp $(HANDOFF_TOP_DEF) $(HANDOFF_STREAM)/6_final.def
	$(HANDOFF_ORFS) do-klayout_tech do-klayout do-gds-merged
	cp $(HANDOFF_STREAM)/6_1_merged.gds $@
else
$(HANDOFF_TOP)/sfe.gds: $(HANDOFF_TOP_GDS)
	mkdir -p $(dir $@)
	cp $< $@
endif

$(HANDOFF_TOP)/sfe.v: $(HANDOFF_TOP_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/sfe_%.sdc: constraints/sfe_%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/sfe_slow.spef: $(HANDOFF_TOP_PARASITICS)/SS.spef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/sfe_fast.spef: $(HANDOFF_TOP_PARASITICS)/FF.spef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/sfe.lef: $(HANDOFF_TOP_DATABASE) flow/handoff/abstract.tcl
	mkdir -p $(dir $@)
	HANDOFF_LEF=$@ openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS) flow/handoff/abstract.tcl -db $<

# the timing views are written from the functional constraints less their driving cells
$(HANDOFF_WORK)/view.sdc: constraints/sfe_func.sdc
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $< || { echo "FAIL: $< sets no driving cell, so the view constraints need another look"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

# one session a corner, because with several corners loaded every view gets the slow clock-to-output
$(HANDOFF_TOP)/sfe_%.lib: $(HANDOFF_TOP_DATABASE) $(HANDOFF_WORK)/view.sdc flow/handoff/timing_model.tcl \
		flow/handoff/insertion.tcl $(HANDOFF_PARTITION_VIEWS)/sfe_partition_%.lib
	mkdir -p $(dir $@)
	$(HANDOFF_ORFS) run CORNERS=$(handoff_flow_corner_$*) RUN_SCRIPT=$(CURDIR)/flow/handoff/timing_model.tcl \
		RUN_LOG_NAME_STEM=timing_model_$* HANDOFF_DATABASE=$(abspath $(HANDOFF_TOP_DATABASE)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS))/$(handoff_parasitics_$*).spef \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/view.sdc) HANDOFF_LIBERTY=$(abspath $@)
	test -s $@

# partition

$(HANDOFF_PARTITION)/sfe_partition.gds: $(HANDOFF_PARTITION_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_PARTITION)/sfe_partition%: $(HANDOFF_PARTITION_VIEWS)/sfe_partition%
	mkdir -p $(dir $@)
	cp $< $@

# read-back
# each level's mean clock arrival, from which its port budgets count, in the views' own constraints

$(HANDOFF_WORK)/sfe_%.arrival: $(HANDOFF_TOP_DATABASE) $(HANDOFF_WORK)/view.sdc flow/handoff/clock_arrival.tcl \
		flow/handoff/insertion.tcl $(HANDOFF_PARTITION_VIEWS)/sfe_partition_%.lib
	$(HANDOFF_ORFS) run CORNERS=$(handoff_flow_corner_$*) RUN_SCRIPT=$(CURDIR)/flow/handoff/clock_arrival.tcl \
		RUN_LOG_NAME_STEM=clock_arrival_$* HANDOFF_DATABASE=$(abspath $(HANDOFF_TOP_DATABASE)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_TOP_PARASITICS))/$(handoff_parasitics_$*).spef \
		HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/view.sdc) HANDOFF_ARRIVAL=$(abspath $@)
	test -s $@

$(HANDOFF_WORK)/sfe_partition_%.arrival: $(HANDOFF_PARTITION_DATABASE) constraints/sfe_partition_func.sdc flow/handoff/clock_arrival.tcl \
		flow/handoff/insertion.tcl
	$(HANDOFF_PARTITION_ORFS) run CORNERS=$(handoff_flow_corner_$*) RUN_SCRIPT=$(CURDIR)/flow/handoff/clock_arrival.tcl \
		RUN_LOG_NAME_STEM=clock_arrival_$* HANDOFF_DATABASE=$(abspath $(HANDOFF_PARTITION_DATABASE)) \
		HANDOFF_SPEF=$(abspath $(HANDOFF_PARTITION_SPEF)) \
		HANDOFF_SDC=$(CURDIR)/constraints/sfe_partition_func.sdc HANDOFF_ARRIVAL=$(abspath $@)
	test -s $@

HANDOFF_TOP_PORTS := s_axis_tdata[0] s_axis_tdata[107] s_axis_tuser[10] s_axis_tvalid s_axis_tready \
	m_axis0_tready m_axis3_tready m_axis0_tdata[0] m_axis3_tdata[127] m_axis1_tuser[8] m_axis2_tvalid tdi tdo
HANDOFF_PARTITION_PORTS := bus_valid bus_data[0] bus_data[127] drain_ready bus_credit drain_valid drain_data[127] bist_done

# arguments are the level, its database, the folder of its views, its functional constraints, its sampled ports and the log
define handoff_read_back
	set -o pipefail; HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(2) HANDOFF_VIEWS=$(3) HANDOFF_SDC=$(4) HANDOFF_PORTS='$(5)' \
		HANDOFF_ARRIVALS=$(HANDOFF_WORK) openroad -exit -no_splash -no_init -threads $(HANDOFF_THREADS) \
		flow/handoff/read_back.tcl 2>&1 | tee $(6)
endef

HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_READ_GDS = $(HANDOFF_PYTHON) flow/handoff/read_gds.py

handoff-check: $(HANDOFF_TOP_VIEWS) $(HANDOFF_PARTITION_FILES) $(HANDOFF_ARRIVALS)
	$(call handoff_read_back,sfe,$(HANDOFF_TOP_DATABASE),$(HANDOFF_TOP),constraints/sfe_func.sdc,$(HANDOFF_TOP_PORTS),$(HANDOFF_WORK)/read_back_sfe.log)
	$(call handoff_read_back,sfe_partition,$(HANDOFF_PARTITION_DATABASE),$(HANDOFF_PARTITION),constraints/sfe_partition_func.sdc,$(HANDOFF_PARTITION_PORTS),$(HANDOFF_WORK)/read_back_sfe_partition.log)
	set -o pipefail; $(HANDOFF_READ_GDS) --gds $(HANDOFF_TOP)/sfe.gds --lef $(HANDOFF_TOP)/sfe.lef \
		--block sfe_partition --copies 8 --block-lef $(HANDOFF_PARTITION)/sfe_partition.lef | tee $(HANDOFF_WORK)/read_gds_sfe.log
	set -o pipefail; $(HANDOFF_READ_GDS) --gds $(HANDOFF_PARTITION)/sfe_partition.gds --lef $(HANDOFF_PARTITION)/sfe_partition.lef \
		| tee $(HANDOFF_WORK)/read_gds_sfe_partition.log

# the read-back must fail on views with a wrong size, a lost pin, an unmarked clock, a missed budget and a slow fast view,
# and on the partition's GDS given as the top's
HANDOFF_BAD := $(HANDOFF_WORK)/bad
handoff-check-bad: $(HANDOFF_TOP_VIEWS) $(HANDOFF_ARRIVALS)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	tclsh flow/handoff/damage.tcl $(HANDOFF_TOP) $(HANDOFF_BAD)
	$(call handoff_read_back,sfe,$(HANDOFF_TOP_DATABASE),$(HANDOFF_BAD),constraints/sfe_func.sdc,$(HANDOFF_TOP_PORTS),$(HANDOFF_BAD)/read_back.log) \
		> /dev/null; test $$? -eq 1
	$(HANDOFF_READ_GDS) --gds $(HANDOFF_PARTITION)/sfe_partition.gds --lef $(HANDOFF_TOP)/sfe.lef --block sfe_partition --copies 8 \
		--block-lef $(HANDOFF_PARTITION)/sfe_partition.lef >> $(HANDOFF_BAD)/read_back.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF -- "$$line" $(HANDOFF_BAD)/read_back.log || { echo "missing: $$line"; exit 1; }; done \
		< flow/handoff/damage_expected.txt
	@echo "the read-back failed on the damaged views as it should"

# bump map

bump-map: runs/bump_map.png

runs/bump_map.png: scripts/bump_map.py flow/sfe/bumps.csv $(HANDOFF_TOP_DEF) $(HANDOFF_PARTITION_VIEWS)/sfe_partition.lef
	$(HANDOFF_PYTHON) scripts/bump_map.py --bumps flow/sfe/bumps.csv --def $(HANDOFF_TOP_DEF) \
		--partition-lef $(HANDOFF_PARTITION_VIEWS)/sfe_partition.lef --output $@
