SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF ?= signoff
THREADS ?= 8

.PHONY: all bench mutants coverage model early xcheck check-floorplan ci signoff lock

all: bench

# FUNCTION
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/mpp_top.toml --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/mpp_top.toml --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/mpp_top.toml --only coverage --out build/signoff/coverage

model:
	model/murphi/run.sh

xcheck:
	scripts/xcheck.sh

# IMPLEMENTATION
-include flow/flow.mk

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

-include flow/scan.mk
