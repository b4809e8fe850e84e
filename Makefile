SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench signoff signoff-partition signoff-top clean

all: partition-place top-place

include flow/sfe_partition.mk
include flow/sfe.mk
include scripts/scripts.mk
include flow/handoff.mk

# checks on the sources alone
bench:
	signoff run signoff/sfe.toml --only lock,design,bench --out build/signoff-bench/sfe

ci:
	tests/ci.sh

clean:
	rm -rf build/*

# every level from RTL to GDS, the sign-off of each, the project's own scripts and the hand-off views
# the partition's sign-off runs beside the top's detailed routing, so it takes fewer cores at a lower priority
SIGNOFF_CORES ?= 15
SIGNOFF_PARTITION_CORES ?= 6

signoff-partition: partition-abstract partition-stream
	nice -n 19 signoff run signoff/sfe_partition.toml --record -j $(SIGNOFF_PARTITION_CORES) --out build/signoff/sfe_partition

signoff-top: signoff-partition top-stream
	signoff run signoff/sfe.toml --record -j $(SIGNOFF_CORES) --out build/signoff/sfe

signoff: signoff-top
	tests/xcheck/run.sh
	$(MAKE) partition-check top-check scan-flush flat-timing ir-map slvt cell-breakdown handoff
