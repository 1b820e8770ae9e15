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
-include flow/backend.mk

# OWN CHECKS
# SLVT share of each level, on its newest database.
VT_STAGE ?= placed

.PHONY: vt-share-parse_engine vt-share-mpp_top vt-share-bad
vt-share-parse_engine vt-share-mpp_top: vt-share-%:
	DB=build/$*/$(VT_STAGE).odb LEVEL=$* openroad -exit -no_init scripts/vt_share.tcl

# Every cell swapped to SLVT must fail the check.
vt-share-bad:
	DB=build/parse_engine/$(VT_STAGE).odb LEVEL=parse_engine CASE=tests/cases/vt_all_slvt.tcl \
		openroad -exit -no_init scripts/vt_share.tcl

# README PICTURE
# A small picture of the newest top database, committed with the README.
PICTURE_STAGE ?= placed

.PHONY: readme-picture
readme-picture:
	LEVEL=mpp_top OUT=build/mpp_top STAGE=$(PICTURE_STAGE) IMAGE=build/mpp_top/reports/readme.png MICRONS_PER_PIXEL=0.75 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/save_image.tcl
	cp build/mpp_top/reports/readme.png doc/layout.png
