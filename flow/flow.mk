FLOW_THREADS ?= $(or $(THREADS),8)

# CONTENT STAMPS
# A stage depends on a stamp of each committed input (its MD5 under build/stamps) and not on the
# file itself, so that a checkout laid anew redoes only the stages whose inputs' content changed. A
# new stamp takes its file's date; an existing one is rewritten only when the content differs.
STAMPS := build/stamps
stamp = $(addsuffix .md5,$(addprefix $(STAMPS)/,$(1)))
.PRECIOUS: $(STAMPS)/%.md5

$(STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if [ ! -e $@ ]; then mv $@.new $@; touch -r $< $@; \
	elif cmp -s $@.new $@; then rm $@.new; \
	else mv $@.new $@; echo "$<: content changed"; fi
FLOW_LEVELS := parse_engine mpp_top

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/flow/$(1) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

orfs_results = build/flow/$(1)/results/asap7/$(1)/base

# Each stage is one OpenROAD session that reads the previous database.
openroad_stage = mkdir -p build/$(1)/logs && \
	LEVEL=$(1) OUT=build/$(1) THREADS=$(FLOW_THREADS) $(3) \
	openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/$(2).tcl \
	> build/$(1)/logs/$(or $(4),$(2)).log 2>&1 || { tail -30 build/$(1)/logs/$(or $(4),$(2)).log; exit 1; }

# The flow repairs against the B0 clock and leaves the test pins free.
FLOW_ENV := PKT_PERIOD_PS=1000 SDC_TEST_FREE=1

# Stage outputs are kept, so any stage can be run again from the one before.
.PRECIOUS: build/%/synth.v build/%/synth.odb build/%/scan.odb build/%/floorplan.odb build/%/pdn.odb build/%/gplace.odb build/%/gplace_ci.odb build/%/placed.odb

.PHONY: $(addprefix synth-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) $(addprefix gplace-,$(FLOW_LEVELS))

$(addprefix synth-,$(FLOW_LEVELS)): synth-%: build/%/synth.odb
$(addprefix gplace-,$(FLOW_LEVELS)): gplace-%: build/%/gplace.odb
$(addprefix place-,$(FLOW_LEVELS)): place-%: build/%/placed.odb build/%/reports/placed_timing_1041.rpt build/%/reports/placed_timing_1000.rpt

# SYNTHESIS
# OpenSTA reads no parameters on an instance, and the hardened partition keeps its own, so they are dropped.
# An unchanged netlist keeps its date, so an RTL edit that synthesizes the same reruns no later stage.
build/%/synth.v: $(call stamp,designs/%.json) $(call stamp,flow/%/config.mk) $(call stamp,constraints/%/func.sdc)
	mkdir -p build/$*/logs
	$(call orfs_make,$*) $(CURDIR)/$(call orfs_results,$*)/1_2_yosys.v > build/$*/logs/yosys.log 2>&1 || { tail -30 build/$*/logs/yosys.log; exit 1; }
	perl -0pe 's/\bparse_engine\s*#\(\s*(\.\w+\([^()]*\)\s*,?\s*)*\)/parse_engine/g' $(call orfs_results,$*)/1_2_yosys.v > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

build/parse_engine/synth.v: $(call stamp,$(wildcard rtl/common/*.sv rtl/pe/*.sv))
build/mpp_top/synth.v: $(call stamp,$(wildcard rtl/*/*.sv))

build/%/synth.odb: build/%/synth.v $(call stamp,flow/scripts/synth.tcl) $(call stamp,flow/scripts/load.tcl)
	$(call openroad_stage,$*,synth,NETLIST=$< $(FLOW_ENV))


# SCAN FLOPS
build/%/scan.odb: build/%/synth.odb $(call stamp,flow/scripts/scan_swap.tcl)
	$(call openroad_stage,$*,scan_swap,$(FLOW_ENV))

# FLOORPLAN
build/%/floorplan.odb: build/%/scan.odb $(call stamp,flow/scripts/floorplan.tcl) $(call stamp,flow/%/floorplan.tcl) $(call stamp,flow/%/macros.tcl) $(call stamp,flow/%/pins.tcl)
	$(call openroad_stage,$*,floorplan,$(FLOW_ENV))


# POWER GRID
build/%/pdn.odb: build/%/floorplan.odb $(call stamp,flow/scripts/pdn.tcl) $(call stamp,flow/%/pdn.tcl)
	$(call openroad_stage,$*,pdn,$(FLOW_ENV))

build/mpp_top/pdn.odb: $(call stamp,flow/mpp_top/blockages.tcl)
build/mpp_top/gplace.odb build/mpp_top/gplace_ci.odb: $(call stamp,flow/mpp_top/port_registers.tcl)

# PLACEMENT
build/%/gplace.odb: build/%/pdn.odb $(call stamp,flow/scripts/global_place.tcl) $(call stamp,flow/scripts/scan_stitch.tcl)
	$(call openroad_stage,$*,global_place,$(FLOW_ENV))

build/%/gplace_ci.odb: build/%/pdn.odb $(call stamp,flow/scripts/global_place.tcl) $(call stamp,flow/scripts/scan_stitch.tcl)
	$(call openroad_stage,$*,global_place,$(FLOW_ENV) GPLACE_CI=1,global_place_ci)

build/%/placed.odb: build/%/gplace.odb $(call stamp,flow/scripts/place.tcl)
	$(call openroad_stage,$*,place,$(FLOW_ENV))

# PLACED TIMING
build/%/reports/placed_timing_1041.rpt: build/%/placed.odb $(call stamp,flow/scripts/report_timing.tcl)
	$(call openroad_stage,$*,report_timing,PKT_PERIOD_PS=1041.6 REPORT=$@)

build/%/reports/placed_timing_1000.rpt: build/%/placed.odb $(call stamp,flow/scripts/report_timing.tcl)
	$(call openroad_stage,$*,report_timing,PKT_PERIOD_PS=1000 REPORT=$@)

# PARTITION ABSTRACT
# The partition's views after its clock tree (cts_abstract) let the top start before the partition was
# routed. With the partition signed off, the top is built on the routed partition's views, which
# sign-off and flat timing read too.
# The views are written without the input driver, and with the test pins free so that the scan arcs stay.
CTS_VIEWS := build/parse_engine/cts_abstract
PARTITION_VIEWS := build/parse_engine

.PHONY: abstract-parse_engine
abstract-parse_engine: $(CTS_VIEWS)/parse_engine.lef $(CTS_VIEWS)/parse_engine_slow.lib $(CTS_VIEWS)/parse_engine_typical.lib $(CTS_VIEWS)/parse_engine_fast.lib

$(CTS_VIEWS)/parse_engine.lef $(CTS_VIEWS)/parse_engine_slow.lib &: build/parse_engine/cts.odb $(call stamp,flow/scripts/abstract.tcl) $(call stamp,flow/scripts/load.tcl) $(call stamp,constraints/parse_engine/func.sdc)
	$(call openroad_stage,parse_engine,abstract,VIEWS=$(CTS_VIEWS) LIB_CORNER=slow SDC_VIEW=1 SDC_TEST_FREE=1,abstract_slow)

$(CTS_VIEWS)/parse_engine_%.lib: build/parse_engine/cts.odb $(call stamp,flow/scripts/abstract.tcl) $(call stamp,flow/scripts/load.tcl) $(call stamp,constraints/parse_engine/func.sdc)
	$(call openroad_stage,parse_engine,abstract,VIEWS=$(CTS_VIEWS) LIB_CORNER=$* SDC_VIEW=1 SDC_TEST_FREE=1,abstract_$*)

# The top links on the partition's views, so a new view rebuilds the top from its netlist.
export PARTITION_VIEWS
build/mpp_top/synth.odb: build/parse_engine/views.done

# STAGE CHECKS
# Constraints that match nothing, unconstrained endpoints, illegal macros and floating supplies
build/%/reports/gplace_checks.rpt: build/%/gplace.odb $(call stamp,flow/scripts/check_gplace.tcl)
	mkdir -p build/$*/reports
	LEVEL=$* OUT=build/$* STAGE=gplace $(FLOW_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/check_gplace.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

build/%/reports/gplace_ci_checks.rpt: build/%/gplace_ci.odb $(call stamp,flow/scripts/check_gplace.tcl)
	mkdir -p build/$*/reports
	LEVEL=$* OUT=build/$* STAGE=gplace_ci $(FLOW_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/check_gplace.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# LAYOUT PICTURES
build/%/reports/placed.png: build/%/placed.odb $(call stamp,flow/scripts/save_image.tcl)
	LEVEL=$* OUT=build/$* STAGE=placed IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/save_image.tcl > build/$*/logs/save_image.log 2>&1 || { tail -30 build/$*/logs/save_image.log; exit 1; }

build/%/reports/floorplan.png: build/%/pdn.odb $(call stamp,flow/scripts/save_image.tcl)
	LEVEL=$* OUT=build/$* STAGE=pdn IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/save_image.tcl > build/$*/logs/save_image_floorplan.log 2>&1 || { tail -30 build/$*/logs/save_image_floorplan.log; exit 1; }

# TOP
# The band's east-west capacity is judged at global route, on the cut through the context store.
.PHONY: band-cut-mpp_top check-floorplan-mpp_top early-mpp_top-placed
band-cut-mpp_top: build/mpp_top/reports/band_cut.rpt

build/mpp_top/reports/band_cut.rpt: build/mpp_top/placed.odb $(call stamp,flow/mpp_top/band_cut.tcl)
	mkdir -p build/mpp_top/logs
	LEVEL=mpp_top OUT=build/mpp_top REPORT=$@ QT_QPA_PLATFORM=offscreen $(FLOW_ENV) openroad -exit -no_init -threads $(FLOW_THREADS) flow/mpp_top/band_cut.tcl > build/mpp_top/logs/band_cut.log 2>&1 || { tail -30 build/mpp_top/logs/band_cut.log; rm -f $@; exit 1; }
	grep -q 'DR-14: .*: PASS$$' $@ || { mv $@ $@.failed; cat $@.failed; exit 1; }

check-floorplan-mpp_top: build/mpp_top/placed.odb
	LEVEL=mpp_top OUT=build/mpp_top STAGE=placed openroad -exit -no_init scripts/check_floorplan.tcl

early-mpp_top-placed: build/mpp_top/gplace.odb
	$(SIGNOFF) run signoff/mpp_top.toml --early $< --out build/signoff/early_mpp_top_placed

# CONTINUOUS INTEGRATION
# CI stops at a global placement of the partition without the timing-driven passes, and takes the top from synthesis alone.
.PHONY: place-parse_engine-ci synth-mpp_top-ci early-parse_engine early-mpp_top check-floorplan-parse_engine check-floorplan-bad
place-parse_engine-ci: build/parse_engine/reports/gplace_ci_checks.rpt
	cat $<

synth-mpp_top-ci: build/mpp_top/synth.v

early-parse_engine: build/parse_engine/gplace_ci.odb
	$(SIGNOFF) run signoff/parse_engine.toml --early $< --out build/signoff/early_parse_engine

early-mpp_top: build/mpp_top/synth.v
	$(SIGNOFF) run signoff/mpp_top.toml --early $< --out build/signoff/early_mpp_top

check-floorplan-parse_engine: build/parse_engine/gplace_ci.odb
	LEVEL=parse_engine OUT=build/parse_engine STAGE=gplace_ci openroad -exit -no_init scripts/check_floorplan.tcl

# A broken floorplan must fail the check.
check-floorplan-bad: build/parse_engine/gplace_ci.odb
	! LEVEL=parse_engine OUT=build/parse_engine STAGE=gplace_ci CHECK_CASE=tests/cases/floorplan_bad.tcl openroad -exit -no_init scripts/check_floorplan.tcl

# ROUTED FLOORPLAN
# Utilization without fillers and taps, and the M7 reservation against the top's wires.
.PHONY: check-floorplan-final-parse_engine check-floorplan-final-mpp_top check-floorplan-final-bad-utilization check-floorplan-final-bad-m7-wire check-floorplan-final-bad-m7-share
check-floorplan-final-parse_engine check-floorplan-final-mpp_top: check-floorplan-final-%: build/%/final.odb
	LEVEL=$* OUT=build/$* STAGE=final openroad -exit -no_init scripts/check_floorplan.tcl

# Each of these broken databases must fail the check.
check-floorplan-final-bad-utilization: build/parse_engine/final.odb
	! LEVEL=parse_engine OUT=build/parse_engine STAGE=final CHECK_CASE=tests/cases/floorplan_final_utilization.tcl openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-final-bad-m7-wire: build/mpp_top/final.odb
	! LEVEL=mpp_top OUT=build/mpp_top STAGE=final CHECK_CASE=tests/cases/floorplan_final_m7_wire.tcl openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-final-bad-m7-share: build/mpp_top/final.odb
	! LEVEL=mpp_top OUT=build/mpp_top STAGE=final CHECK_CASE=tests/cases/floorplan_final_m7_share.tcl openroad -exit -no_init scripts/check_floorplan.tcl
