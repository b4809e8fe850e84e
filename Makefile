SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci bench early signoff clean

all: partition-place top-place

include flow/sfe_partition.mk
include flow/sfe.mk

# checks on the sources alone
bench:
	signoff run signoff/sfe.toml --only lock,design,bench --out build/signoff-bench/sfe

ci:
	tests/ci.sh

clean:
	rm -rf build/*
