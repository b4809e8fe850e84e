FLOW_HOME ?= /opt/orfs/flow

SCRIPTS_WORK := build/scripts
SCRIPTS_PARTITION_RESULTS ?= build/sfe_partition/flow/results/asap7/sfe_partition/base
SCRIPTS_TOP_RESULTS ?= build/sfe/flow/results/asap7/sfe/base
SCRIPTS_PARTITION_SIGNOFF ?= build/signoff/sfe_partition
SCRIPTS_TOP_SIGNOFF ?= build/signoff/sfe
SCRIPTS_OPENROAD = openroad -exit -no_splash -threads 1

# the latest database that each flow has written
scripts_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCRIPTS_PARTITION_DATABASE ?= $(firstword $(wildcard build/sfe_partition/eco/8_swap.odb) $(call scripts_stage,$(SCRIPTS_PARTITION_RESULTS)))
SCRIPTS_TOP_DATABASE ?= $(firstword $(wildcard build/sfe/eco/second/8_names.odb) $(call scripts_stage,$(SCRIPTS_TOP_RESULTS)))

.PHONY: scripts-netlists scan-flush scan-flush-flat scan-flush-bad flat-timing flat-timing-bad flat-timing-goal-bad ir-map ir-map-placed ir-map-bad slvt slvt-bad

# netlists of the latest stage of both flows
scripts-netlists:
	@test -n "$(SCRIPTS_PARTITION_DATABASE)" || { echo "FAIL: the partition flow has no placed database"; exit 1; }
	@test -n "$(SCRIPTS_TOP_DATABASE)" || { echo "FAIL: the top flow has no placed database"; exit 1; }
	mkdir -p $(SCRIPTS_WORK)
	NETLIST_DATABASE=$(SCRIPTS_PARTITION_DATABASE) NETLIST_FILE=$(SCRIPTS_WORK)/sfe_partition.v \
		$(SCRIPTS_OPENROAD) scripts/scan_flush/write_netlist.tcl
	NETLIST_DATABASE=$(SCRIPTS_TOP_DATABASE) NETLIST_FILE=$(SCRIPTS_WORK)/sfe.v \
		$(SCRIPTS_OPENROAD) scripts/scan_flush/write_netlist.tcl
	@echo "netlists from $(SCRIPTS_PARTITION_DATABASE) and $(SCRIPTS_TOP_DATABASE)"

# scan flush

SCAN_FLUSH = python3 scripts/scan_flush/flush.py --library $(SCRIPTS_WORK)/scan_cells.v

$(SCRIPTS_WORK)/scan_cells.v: scripts/scan_flush/cells.tcl
	mkdir -p $(dir $@)
	SCAN_FLUSH_LIBRARY=$@ FLOW_HOME=$(FLOW_HOME) yosys -q -c scripts/scan_flush/cells.tcl

scan-flush: scripts-netlists $(SCRIPTS_WORK)/scan_cells.v
	$(SCAN_FLUSH) --netlist $(SCRIPTS_WORK)/sfe_partition.v --top sfe_partition --chains 4 \
		--work $(SCRIPTS_WORK)/scan_flush/sfe_partition
	$(SCAN_FLUSH) --netlist $(SCRIPTS_WORK)/sfe.v --top sfe --chains 36 \
		--block sfe_partition=$(SCRIPTS_WORK)/sfe_partition.v:4 --work $(SCRIPTS_WORK)/scan_flush/sfe

# every chain through the partition netlists themselves, in about five minutes
scan-flush-flat: scripts-netlists $(SCRIPTS_WORK)/scan_cells.v
	$(SCAN_FLUSH) --netlist $(SCRIPTS_WORK)/sfe.v --top sfe --chains 36 --flat \
		--block sfe_partition=$(SCRIPTS_WORK)/sfe_partition.v:4 --work $(SCRIPTS_WORK)/scan_flush/flat

SCAN_FLUSH_BAD := tests/cases/scan_flush_bad
scan-flush-bad: $(SCRIPTS_WORK)/scan_cells.v
	$(SCAN_FLUSH) --netlist $(SCAN_FLUSH_BAD)/netlist.v --top scan_flush_bad --chains 4 \
		--work $(SCRIPTS_WORK)/scan_flush/bad > $(SCRIPTS_WORK)/scan_flush_bad.log 2>&1; test $$? -eq 1
	$(SCAN_FLUSH) --netlist $(SCAN_FLUSH_BAD)/unparsed.v --top scan_flush_bad --chains 4 \
		--work $(SCRIPTS_WORK)/scan_flush/unparsed >> $(SCRIPTS_WORK)/scan_flush_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF -- "$$line" $(SCRIPTS_WORK)/scan_flush_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(SCAN_FLUSH_BAD)/expected.txt
	@echo "scan flush failed on the bad netlists as it should"

# flat timing
# on the netlists and parasitics of a whole sign-off run where both levels have one, else on the placed netlists

SCRIPTS_SIGNOFF_FILES := $(foreach level,$(SCRIPTS_PARTITION_SIGNOFF) $(SCRIPTS_TOP_SIGNOFF),$(level)/layout/final.v $(level)/parasitics/SS.spef $(level)/parasitics/FF.spef)
ifeq ($(words $(wildcard $(SCRIPTS_SIGNOFF_FILES))),6)
FLAT_INPUTS = FLAT_TOP_NETLIST=$(SCRIPTS_TOP_SIGNOFF)/layout/final.v FLAT_PARTITION_NETLIST=$(SCRIPTS_PARTITION_SIGNOFF)/layout/final.v \
	FLAT_TOP_PARASITICS=$(SCRIPTS_TOP_SIGNOFF)/parasitics FLAT_PARTITION_PARASITICS=$(SCRIPTS_PARTITION_SIGNOFF)/parasitics \
	FLAT_TOP_SIGNOFF=$(SCRIPTS_TOP_SIGNOFF)
FLAT_NETLISTS =
else
FLAT_INPUTS = FLAT_TOP_NETLIST=$(SCRIPTS_WORK)/sfe.v FLAT_PARTITION_NETLIST=$(SCRIPTS_WORK)/sfe_partition.v \
	FLAT_TOP_PARASITICS= FLAT_PARTITION_PARASITICS=
FLAT_NETLISTS = scripts-netlists
endif

# release 1.1 keeps release 1.0's flat slack, 10.2 ps of setup at SS and 2.2 ps of hold at FF
FLAT_SETUP_GOAL := 10.2
FLAT_HOLD_GOAL := 2.2

flat-timing: $(FLAT_NETLISTS)
	$(FLAT_INPUTS) FLAT_WORK=$(SCRIPTS_WORK)/flat_timing FLOW_HOME=$(FLOW_HOME) \
		FLAT_SETUP_GOAL=$(FLAT_SETUP_GOAL) FLAT_HOLD_GOAL=$(FLAT_HOLD_GOAL) tclsh scripts/flat_timing.tcl

# both levels get a SPEF that annotates only the clock port
FLAT_TIMING_BAD := tests/cases/flat_timing_bad
flat-timing-bad: scripts-netlists
	mkdir -p $(SCRIPTS_WORK)/flat_timing_bad/parasitics
	cp $(FLAT_TIMING_BAD)/clock_only.spef $(SCRIPTS_WORK)/flat_timing_bad/parasitics/SS.spef
	cp $(FLAT_TIMING_BAD)/clock_only.spef $(SCRIPTS_WORK)/flat_timing_bad/parasitics/FF.spef
	FLAT_TOP_NETLIST=$(SCRIPTS_WORK)/sfe.v FLAT_PARTITION_NETLIST=$(SCRIPTS_WORK)/sfe_partition.v \
		FLAT_TOP_PARASITICS=$(SCRIPTS_WORK)/flat_timing_bad/parasitics FLAT_PARTITION_PARASITICS=$(SCRIPTS_WORK)/flat_timing_bad/parasitics \
		FLAT_WORK=$(SCRIPTS_WORK)/flat_timing_bad FLOW_HOME=$(FLOW_HOME) \
		tclsh scripts/flat_timing.tcl > $(SCRIPTS_WORK)/flat_timing_bad.log 2>&1; test $$? -eq 1
	grep -q "drivers lack parasitics" $(SCRIPTS_WORK)/flat_timing_bad.log
	grep -q "FLAT TIMING FAIL" $(SCRIPTS_WORK)/flat_timing_bad.log
	@echo "flat timing failed on the unannotated netlists as it should"

# the built layout against goals that no layout meets
flat-timing-goal-bad: $(FLAT_NETLISTS)
	$(FLAT_INPUTS) FLAT_WORK=$(SCRIPTS_WORK)/flat_timing_goal_bad FLOW_HOME=$(FLOW_HOME) FLAT_SETUP_GOAL=1000 FLAT_HOLD_GOAL=1000 \
		tclsh scripts/flat_timing.tcl > $(SCRIPTS_WORK)/flat_timing_goal_bad.log 2>&1; test $$? -eq 1
	grep -q "against goals of 1000.0 and 1000.0 ps" $(SCRIPTS_WORK)/flat_timing_goal_bad.log
	@echo "flat timing failed on goals that no layout meets as it should"

# ir tile map
# each instance counts at its higher drop of the power virus's two windows. a level's whole sign-off run
# gives the steady state that its configuration names, and a run of a copy of that configuration the ring fill

IR_MAP = python3 scripts/ir_tile_map.py
IR_MAP_WINDOWS := build/signoff-window
IR_MAP_PARTITION_FILL ?= $(IR_MAP_WINDOWS)/sfe_partition-fill
IR_MAP_PARTITION_STEADY ?= $(SCRIPTS_PARTITION_SIGNOFF)
IR_MAP_TOP_FILL ?= $(IR_MAP_WINDOWS)/sfe-fill
IR_MAP_TOP_STEADY ?= $(SCRIPTS_TOP_SIGNOFF)

ir-map: | $(IR_MAP_PARTITION_FILL)/ir/VSS.voltage.csv $(IR_MAP_TOP_FILL)/ir/VSS.voltage.csv
	$(IR_MAP) --partition-ir $(IR_MAP_PARTITION_FILL)/ir $(IR_MAP_PARTITION_STEADY)/ir \
		--partition-def $(IR_MAP_PARTITION_STEADY)/layout/final.def \
		--top-ir $(IR_MAP_TOP_FILL)/ir $(IR_MAP_TOP_STEADY)/ir \
		--top-def $(IR_MAP_TOP_STEADY)/layout/final.def --output $(SCRIPTS_WORK)/ir_map

# the run's verdict is left to the whole sign-off run, where the top's IR check may fail as well,
# and the map fails on any voltages that the run did not write
$(IR_MAP_WINDOWS)/%-fill/ir/VSS.voltage.csv:
	mkdir -p $(SCRIPTS_WORK)/ir_windows
	sed -e 's/^from_ns = .*/from_ns = "power_from_ns"/' -e 's/^to_ns = .*/to_ns = "power_to_ns"/' \
		signoff/$*.toml > $(SCRIPTS_WORK)/ir_windows/$*.toml
	test $$(grep -c '^[a-z]*_ns = "power_[a-z]*_ns"' $(SCRIPTS_WORK)/ir_windows/$*.toml) -eq 2
	-signoff run $(SCRIPTS_WORK)/ir_windows/$*.toml --only lock,design,bench,power,ir --out $(IR_MAP_WINDOWS)/$*-fill

# the top counts each partition at the power of the partition's own sign-off run
$(IR_MAP_WINDOWS)/sfe_partition-fill/ir/VSS.voltage.csv: build/sfe_partition/eco/8_swap.odb
$(IR_MAP_WINDOWS)/sfe-fill/ir/VSS.voltage.csv: build/sfe/eco/second/8_names.odb $(SCRIPTS_PARTITION_SIGNOFF)/report.json

# a trial of the map on voltages solved on the placed databases at a guessed activity, with the
# partitions drawing no power at the top, so its figures are no sign-off result. its one activity
# stands for both windows
ir-map-placed:
	@test -n "$(SCRIPTS_PARTITION_DATABASE)" -a -n "$(SCRIPTS_TOP_DATABASE)" || { echo "FAIL: a flow has no placed database"; exit 1; }
	IR_DATABASE=$(SCRIPTS_PARTITION_DATABASE) IR_OUTPUT=$(SCRIPTS_WORK)/ir_placed/sfe_partition/ir FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads 3 tests/cases/ir_tile_map/placed_voltages.tcl > $(SCRIPTS_WORK)/ir_placed_partition.log 2>&1
	IR_DATABASE=$(SCRIPTS_TOP_DATABASE) IR_OUTPUT=$(SCRIPTS_WORK)/ir_placed/sfe/ir FLOW_HOME=$(FLOW_HOME) \
		openroad -exit -no_splash -threads 3 tests/cases/ir_tile_map/placed_voltages.tcl > $(SCRIPTS_WORK)/ir_placed_top.log 2>&1
	$(IR_MAP) --partition-ir $(SCRIPTS_WORK)/ir_placed/sfe_partition/ir $(SCRIPTS_WORK)/ir_placed/sfe_partition/ir \
		--partition-def $(SCRIPTS_WORK)/ir_placed/sfe_partition/layout.def \
		--top-ir $(SCRIPTS_WORK)/ir_placed/sfe/ir $(SCRIPTS_WORK)/ir_placed/sfe/ir \
		--top-def $(SCRIPTS_WORK)/ir_placed/sfe/layout.def --output $(SCRIPTS_WORK)/ir_placed/map

# each window alone passes the bad case's map, and only the higher drop of the two fails it
IR_MAP_BAD := tests/cases/ir_tile_map_bad
IR_MAP_BAD_TOP := --top-ir $(IR_MAP_BAD)/top $(IR_MAP_BAD)/top_steady --top-def $(IR_MAP_BAD)/top/layout.def
ir-map-bad:
	mkdir -p $(SCRIPTS_WORK)
	$(IR_MAP) --partition-ir $(IR_MAP_BAD)/partition $(IR_MAP_BAD)/partition_steady --partition-def $(IR_MAP_BAD)/partition/layout.def \
		$(IR_MAP_BAD_TOP) --output $(SCRIPTS_WORK)/ir_map_bad > $(SCRIPTS_WORK)/ir_map_bad.log 2>&1; test $$? -eq 1
	$(IR_MAP) --partition-ir $(IR_MAP_BAD)/unparsed $(IR_MAP_BAD)/partition_steady --partition-def $(IR_MAP_BAD)/partition/layout.def \
		$(IR_MAP_BAD_TOP) --output $(SCRIPTS_WORK)/ir_map_unparsed >> $(SCRIPTS_WORK)/ir_map_bad.log 2>&1; test $$? -eq 1
	$(IR_MAP) --partition-ir $(IR_MAP_BAD)/partition $(IR_MAP_BAD)/no_window --partition-def $(IR_MAP_BAD)/partition/layout.def \
		$(IR_MAP_BAD_TOP) --output $(SCRIPTS_WORK)/ir_map_no_window >> $(SCRIPTS_WORK)/ir_map_bad.log 2>&1; test $$? -eq 1
	$(IR_MAP) --partition-ir $(IR_MAP_BAD)/partition $(IR_MAP_BAD)/other_layout --partition-def $(IR_MAP_BAD)/partition/layout.def \
		$(IR_MAP_BAD_TOP) --output $(SCRIPTS_WORK)/ir_map_other_layout >> $(SCRIPTS_WORK)/ir_map_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF -- "$$line" $(SCRIPTS_WORK)/ir_map_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(IR_MAP_BAD)/expected.txt
	@echo "ir tile map failed on the bad voltages as it should"

# slvt share

slvt:
	@test -n "$(SCRIPTS_PARTITION_DATABASE)" -a -n "$(SCRIPTS_TOP_DATABASE)" || { echo "FAIL: a flow has no placed database"; exit 1; }
	SLVT_LEVELS="sfe_partition $(SCRIPTS_PARTITION_DATABASE) sfe $(SCRIPTS_TOP_DATABASE)" \
		$(SCRIPTS_OPENROAD) scripts/slvt_share.tcl

SLVT_BAD := tests/cases/slvt_share_bad
slvt-bad:
	mkdir -p $(SCRIPTS_WORK)
	SLVT_LEVELS="fast $(SLVT_BAD)/fast.v unknown $(SLVT_BAD)/unknown.v unparsed $(SLVT_BAD)/unparsed.v missing $(SLVT_BAD)/missing.v" \
		$(SCRIPTS_OPENROAD) scripts/slvt_share.tcl > $(SCRIPTS_WORK)/slvt_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF -- "$$line" $(SCRIPTS_WORK)/slvt_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(SLVT_BAD)/expected.txt
	@echo "slvt share failed on the bad netlists as it should"

# fixed latencies
# each patch adds a cycle to one of the stated fixed latencies in a scratch copy of the RTL, and the
# bench must fail on it with the line that expected.txt gives for it

.PHONY: fixed-latency-bad

FIXED_LATENCY_BAD := tests/cases/fixed_latency_bad
FIXED_LATENCY_WORK ?= $(SCRIPTS_WORK)/fixed_latency_bad
FIXED_LATENCY_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FIXED_LATENCY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FIXED_LATENCY_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

define fixed_latency_run
	rm -rf $(FIXED_LATENCY_WORK)/$(1)
	mkdir -p $(FIXED_LATENCY_WORK)/$(1)
	cp -r rtl $(FIXED_LATENCY_WORK)/$(1)/rtl
	patch -s -p1 -d $(FIXED_LATENCY_WORK)/$(1) < $(FIXED_LATENCY_BAD)/$(1).patch
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir $(FIXED_LATENCY_WORK)/$(1)/obj --top-module sfe_tb -o bench \
		$(FIXED_LATENCY_BENCH) $(FIXED_LATENCY_CELLS) tb/fakeram_256x128.sv \
		$(patsubst rtl/%,$(FIXED_LATENCY_WORK)/$(1)/rtl/%,$(FIXED_LATENCY_RTL)) > $(FIXED_LATENCY_WORK)/$(1)/build.log 2>&1
	$(FIXED_LATENCY_WORK)/$(1)/obj/bench +test=workload > $(FIXED_LATENCY_WORK)/$(1)/bench.log 2>&1 || true
	grep -qx "BENCH FAIL" $(FIXED_LATENCY_WORK)/$(1)/bench.log || { echo "the bench did not fail with $(1).patch"; exit 1; }
endef

# the workload run is the shortest, and every run ends with the event that measures both latencies
fixed-latency-bad:
	$(call fixed_latency_run,extra_register)
	$(call fixed_latency_run,two_cycle_pick)
	while IFS= read -r line; do grep -qF -- "$${line#*: }" $(FIXED_LATENCY_WORK)/$${line%%.patch:*}/bench.log || { echo "missing: $$line"; exit 1; }; done \
		< $(FIXED_LATENCY_BAD)/expected.txt
	@echo "the bench failed on both latency patches as it should"

# cell breakdown
# each level after synthesis and as last built, against the planned 22,000 and 16,000 cells

.PHONY: cell-breakdown cell-breakdown-bad

cell_breakdown_column = $(1)/$(basename $(notdir $(2))) $(2) $(3)

# hold buffer goals of release 1.1
CELL_BREAKDOWN_HOLD_GOALS := sfe_partition 3000 sfe 2011

cell-breakdown:
	@test -n "$(SCRIPTS_PARTITION_DATABASE)" -a -n "$(SCRIPTS_TOP_DATABASE)" || { echo "FAIL: a flow has no placed database"; exit 1; }
	CELL_BREAKDOWN_LEVELS="$(call cell_breakdown_column,sfe_partition,$(SCRIPTS_PARTITION_RESULTS)/1_synth.odb,22000) \
		$(call cell_breakdown_column,sfe_partition,$(SCRIPTS_PARTITION_DATABASE),22000) \
		$(call cell_breakdown_column,sfe,$(SCRIPTS_TOP_RESULTS)/1_synth.odb,16000) \
		$(call cell_breakdown_column,sfe,$(SCRIPTS_TOP_DATABASE),16000)" \
		CELL_BREAKDOWN_HOLD_GOALS="$(CELL_BREAKDOWN_HOLD_GOALS)" $(SCRIPTS_OPENROAD) scripts/cell_breakdown.tcl

CELL_BREAKDOWN_BAD := tests/cases/cell_breakdown_bad
cell-breakdown-bad:
	mkdir -p $(SCRIPTS_WORK)
	CELL_BREAKDOWN_BAD_DATABASE=$(SCRIPTS_WORK)/cell_breakdown_bad.odb CELL_BREAKDOWN_GOAL_DATABASE=$(SCRIPTS_WORK)/cell_breakdown_goal.odb \
		FLOW_HOME=$(FLOW_HOME) \
		$(SCRIPTS_OPENROAD) $(CELL_BREAKDOWN_BAD)/build.tcl > $(SCRIPTS_WORK)/cell_breakdown_bad.log 2>&1
	CELL_BREAKDOWN_LEVELS="unknown $(SCRIPTS_WORK)/cell_breakdown_bad.odb 10 text $(CELL_BREAKDOWN_BAD)/text.odb 10 \
		missing $(CELL_BREAKDOWN_BAD)/missing.odb 10 over $(SCRIPTS_WORK)/cell_breakdown_goal.odb 10" \
		CELL_BREAKDOWN_HOLD_GOALS="over 0 absent 10" $(SCRIPTS_OPENROAD) scripts/cell_breakdown.tcl >> $(SCRIPTS_WORK)/cell_breakdown_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qF -- "$$line" $(SCRIPTS_WORK)/cell_breakdown_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(CELL_BREAKDOWN_BAD)/expected.txt
	@echo "cell breakdown failed on the bad database as it should"

# hold buffer power
# each level's hold buffers at the power of its sign-off run, against the hold buffers of release 1.0

.PHONY: hold-power hold-power-bad

HOLD_POWER = python3 scripts/hold_power.py
HOLD_POWER_BEFORE := sfe_partition 7617 sfe 2011

hold-power:
	$(HOLD_POWER) --level sfe_partition $(SCRIPTS_PARTITION_SIGNOFF)/power/instances.tsv $(word 2,$(HOLD_POWER_BEFORE)) \
		--level sfe $(SCRIPTS_TOP_SIGNOFF)/power/instances.tsv $(word 4,$(HOLD_POWER_BEFORE))

HOLD_POWER_BAD := tests/cases/hold_power_bad
hold-power-bad:
	mkdir -p $(SCRIPTS_WORK)
	$(HOLD_POWER) --level unparsed $(HOLD_POWER_BAD)/unparsed.tsv 10 --level nan $(HOLD_POWER_BAD)/nan.tsv 10 \
		--level header $(HOLD_POWER_BAD)/header.tsv 10 --level no_hold $(HOLD_POWER_BAD)/no_hold.tsv 10 \
		--level count $(HOLD_POWER_BAD)/count.tsv many --level missing $(HOLD_POWER_BAD)/missing.tsv 10 \
		> $(SCRIPTS_WORK)/hold_power_bad.log 2>&1; test $$? -eq 1
	while read -r line; do grep -qxF -- "$$line" $(SCRIPTS_WORK)/hold_power_bad.log || { echo "missing: $$line"; exit 1; }; done \
		< $(HOLD_POWER_BAD)/expected.txt
	@echo "hold buffer power failed on the bad tables as it should"
