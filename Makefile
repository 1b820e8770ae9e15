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

# Every cell swapped to SLVT must fail the check; the target inverts it, so that it succeeds only then
# (make signoff counted the check's own failure on the bad input as a failed step before).
vt-share-bad:
	mkdir -p build/vt_share
	! DB=build/parse_engine/$(VT_STAGE).odb LEVEL=parse_engine CASE=tests/cases/vt_all_slvt.tcl \
		openroad -exit -no_init scripts/vt_share.tcl > build/vt_share/bad.log 2>&1
	grep -q '^VT SHARE FAIL: parse_engine: SLVT 100.0% of cells' build/vt_share/bad.log

# Flat timing of both levels' final netlists and SPEFs, one OpenSTA session for each corner and mode.
FLAT_PERIOD_PS ?= 1041.6
FLAT_RUNS := slow_func slow_shift fast_func fast_shift

.PHONY: flat-timing flat-timing-bad
flat-timing:
	@status=0; \
	for run in $(FLAT_RUNS); do \
		PKT_PERIOD_PS=$(FLAT_PERIOD_PS) scripts/flat_timing.sh $${run%_*} $${run#*_} || status=1; \
	done; \
	exit $$status

# B0: both levels' B0 netlists and SPEFs at 1.000 ns.
FLAT_B0_PERIOD_PS := 1000

.PHONY: flat-timing-b0
flat-timing-b0:
	@status=0; \
	for run in $(FLAT_RUNS); do \
		corner=$${run%_*}; \
		PKT_PERIOD_PS=$(FLAT_B0_PERIOD_PS) OUT=build/flat_timing_b0/$$run \
			TOP_NETLIST=build/mpp_top/b0/final.v TOP_SPEF=build/mpp_top/b0/mpp_top_$$corner.spef \
			PARTITION_NETLIST=build/parse_engine/b0/final.v PARTITION_SPEF=build/parse_engine/b0/parse_engine_$$corner.spef \
			scripts/flat_timing.sh $$corner $${run#*_} || status=1; \
	done; \
	exit $$status

# A partition SPEF with every tenth net left out must fail the check.
flat-timing-bad:
	mkdir -p build/flat_timing
	! PKT_PERIOD_PS=$(FLAT_PERIOD_PS) OUT=build/flat_timing/spef_gap CASE=tests/cases/flat_timing_spef_gap.tcl \
		scripts/flat_timing.sh slow func > build/flat_timing/spef_gap.log 2>&1
	grep -q 'drivers with loads have no parasitics' build/flat_timing/spef_gap.log

# Resume to vec_out_valid, from a probe on the resume engines' last transition. The sign-off bench
# keeps to the ports, so the probe is built only here.
.PHONY: latency latency-bad
latency:
	scripts/resume_latency.sh

# A limit below the pipeline's count must fail the check.
latency-bad:
	mkdir -p build/latency
	! scripts/resume_latency.sh --case tests/cases/resume_latency_tight.plusargs > build/latency/bad.log 2>&1
	grep -q 'limit 2' build/latency/bad.log

# SCAN DATA PATHS
# The proof behind the top's false setup paths from scan_in[15:0] and to scan_out[15:0] in the
# functional mode: each scan_in port reaches only scan flops' SI pins, whose SE pins follow scan_en, and
# each scan_out port comes from a partition's scan_out, which an AND gate on test_mode holds at 0
# (scripts/scan_data_paths.py).
.PHONY: scan-data-paths scan-data-paths-cases
scan-data-paths:
	python3 scripts/scan_data_paths.py build/parse_engine/final.v build/mpp_top/final.v 0-15

# A small good case must pass, and the bad ones (a scan_in bit into a gate, an inverted SE, ungated or
# wrongly gated scan_out ports, a top scan_out from a top flop, a tied test_mode pin) must fail.
scan-data-paths-cases:
	mkdir -p build/scan_data_paths
	python3 scripts/scan_data_paths.py tests/cases/scan_data_paths_pe_good.v tests/cases/scan_data_paths_top.v 0-1
	! python3 scripts/scan_data_paths.py tests/cases/scan_data_paths_pe_bad.v tests/cases/scan_data_paths_top.v 0-1 \
		> build/scan_data_paths/bad.log 2>&1
	grep -q 'reaches AND2x2_ASAP7_75t_R g1 pin A' build/scan_data_paths/bad.log
	grep -q 'follows scan_en inverted' build/scan_data_paths/bad.log
	grep -q 'scan_out\[0\]: driven by SDFHx1_ASAP7_75t_R f0, not by a gate on test_mode' build/scan_data_paths/bad.log
	grep -q 'gate g2 has no input that follows test_mode' build/scan_data_paths/bad.log
	! python3 scripts/scan_data_paths.py tests/cases/scan_data_paths_pe_good.v tests/cases/scan_data_paths_top_bad.v 0-1 \
		> build/scan_data_paths/top_bad.log 2>&1
	grep -q 'scan_out\[1\]: driven by SDFHx1_ASAP7_75t_R f9 pin QN, not by a partition' build/scan_data_paths/top_bad.log
	grep -q 'u_pe0 test_mode: driven by nothing' build/scan_data_paths/top_bad.log

# IR-DROP FEEDS
# Feed points of both levels, from the top's grid. Run again after the top's straps or the partitions move.
POWER_SOURCES_DB ?= build/mpp_top/pdn.odb

.PHONY: power-sources
power-sources:
	DB=$(POWER_SOURCES_DB) openroad -threads 2 -exit -no_init scripts/power_sources.tcl

# SIGN-OFF
# Both levels from the checkout to GDS, the command at the partition and then at the top, and the
# project's own checks with their failing cases. Every step runs, and the target fails at the end
# when any step failed.
SIGNOFF_STEPS := signoff-parse_engine signoff-parse_engine-b0 signoff-mpp_top signoff-mpp_top-b0 \
	check-floorplan-final-parse_engine check-floorplan-final-mpp_top vt-share-final vt-share-b0 \
	flat-timing flat-timing-b0 latency xcheck scan-shift-final-parse_engine scan-shift-final-mpp_top scan-data-paths \
	check-floorplan-final-bad-utilization check-floorplan-final-bad-m7-wire check-floorplan-final-bad-m7-share \
	flat-timing-bad latency-bad scan-shift-bad vt-share-bad scan-data-paths-cases check-views-bad check-m7-use-bad

.PHONY: vt-share-final vt-share-b0
vt-share-final:
	$(MAKE) --no-print-directory VT_STAGE=final vt-share-parse_engine vt-share-mpp_top

vt-share-b0:
	$(MAKE) --no-print-directory VT_STAGE=b0/final vt-share-parse_engine vt-share-mpp_top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# README PICTURE
# A small picture of the newest top database, committed with the README.
PICTURE_STAGE ?= placed

.PHONY: readme-picture
readme-picture:
	LEVEL=mpp_top OUT=build/mpp_top STAGE=$(PICTURE_STAGE) IMAGE=build/mpp_top/reports/readme.png MICRONS_PER_PIXEL=0.75 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/save_image.tcl
	cp build/mpp_top/reports/readme.png doc/layout.png
