# RELEASE 1.4
# The product grade at 1.0625 GHz: release 1.3's function with clock gates on the register groups that
# load seldom and on every SRAM clock pin, laid out anew on release 1.1's outline, pins and floorplan with
# release 1.2's power grid and a spare lattice that reaches every part of the block. The layout's RTL is
# release 1.3's with one more patch, the clock gates, applied to a copy in the layout's folder
# (lp/hkc_lp.json, signed off by signoff/hkc_lp.toml). The part that ships adds the AXI slave's core reset
# term as a second patch, made in metal on that layout's final database (section CORE RESET TERM IN METAL;
# lp/hkc_lp_reset.json, signed off by signoff/hkc_lp_reset.toml).
LP_SRC := build/hkc_lp/src
LP_PATCH := eco/low_power.patch
LP_DESIGN := lp/hkc_lp.json
LP_RESET_DIR := build/hkc_lp_reset
LP_RESET_SRC := $(LP_RESET_DIR)/src
LP_RESET_DESIGN := lp/hkc_lp_reset.json

# LEVER COMPARISON
# Each power lever is judged after the clock tree against release 1.1's function taken through the same
# scripts: LP_VARIANT=base lays out release 1.1's RTL, and LP_VARIANT=registers the release's RTL with
# each SRAM clocked straight from its buffer again, each in a folder of its own.
LP_VARIANT ?=
LP_DIR := build/hkc_lp$(if $(LP_VARIANT),-$(LP_VARIANT))
LP_RTL_DIR := $(if $(filter base,$(LP_VARIANT)),$(ECO_SRC),$(if $(filter registers,$(LP_VARIANT)),$(LP_DIR)/src,$(LP_SRC)))
LP_RTL_FILES = $(patsubst $(LP_SRC)/%,$(LP_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_DESIGN)"))["files"]))'))

build/hkc_lp-registers/src/patched: $(LP_SRC)/patched lp/open_sram_gates.py
	rm -rf $(dir $@)rtl && mkdir -p $(dir $@)
	cp -r $(LP_SRC)/rtl $(dir $@)
	python3 lp/open_sram_gates.py $(dir $@)rtl
	touch $@

# Every stage of the release runs at one thread count, since the layout tool repeats a run exactly only
# at a fixed count, and the clean sign-off run builds this release beside the others.
LP_THREADS := 6
$(LP_DIR)/%: override THREADS := $(LP_THREADS)

.PHONY: lp-rtl lp-bench lp-layout-bench lp-bench-four-state lp-synth lp-floorplan lp-place lp-cts lp-route lp-timing-eco lp-final lp \
	lp-views lp-layout-views update-lp-views lp-checks lp-reports lp-picture lp-spare-reach-check lp-cts-power lp-sram-clock-check \
	lp-mutant-tests lp-ci-flow lp-equivalence lp-early

$(LP_SRC)/patch.stamp: FORCE $(DROP_SRC)/patched
	$(call stamp,$(LP_PATCH) $(DROP_PATCH) $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v),)

$(LP_SRC)/patched: $(LP_SRC)/patch.stamp
	rm -rf $(LP_SRC)/rtl $(LP_SRC)/tb
	cp -r $(DROP_SRC)/rtl $(DROP_SRC)/tb $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < $(LP_PATCH)
	touch $@

# The RTL that ships: the layout's with the core reset term, in the metal change's folder.
LP_RESET_PATCH := eco/axi_core_reset.patch

$(LP_RESET_SRC)/patch.stamp: FORCE $(LP_SRC)/patched
	$(call stamp,$(LP_RESET_PATCH) $(LP_PATCH) $(DROP_PATCH) $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v),)

lp-rtl: $(LP_SRC)/patched $(LP_RESET_SRC)/patched
$(LP_RESET_SRC)/patched: $(LP_RESET_SRC)/patch.stamp
	rm -rf $(LP_RESET_SRC)/rtl $(LP_RESET_SRC)/tb
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_RESET_SRC)/
	patch -p1 -s -d $(LP_RESET_SRC) < $(LP_RESET_PATCH)
	touch $@

lp-bench: $(LP_RESET_SRC)/patched
	python3 tb/run_bench.py $(LP_RESET_DESIGN) build/bench-lp

lp-layout-bench: $(LP_SRC)/patched
	python3 tb/run_bench.py $(LP_DESIGN) build/bench-lp-layout

lp-bench-four-state: $(LP_RESET_SRC)/patched
	sh tools/run_four_state.sh $(LP_RESET_DESIGN) build/bench-lp-four-state hkc_lp_reset

# Layout settings by stage: rail feeds in the grid (floorplan), spare sets within 40 um of every part of
# the standard-cell area (placement), each SRAM clock gate in its buffer's place, register gates in LVT
# and split to 32 registers a copy, release 1.1's insertion delays kept, and each scan chain's ends within
# 20 ps of the clock's mean, since sign-off holds them to the port window (clock tree).
LP_LAYOUT := BUILD_DIR=$(LP_DIR) RAIL_FEEDS=1 SPARE_REACH_UM=40 $(if $(filter base registers,$(LP_VARIANT)),,SRAM_CLOCK_GATES=1) \
	CLOCK_GATE_MASTER=ICGx2_ASAP7_75t_L CLOCK_GATE_SPLIT=32 CLOCK_INSERTION="$(FAST_INSERTION)" CLOCK_TRIM_LEVELS=2 \
	SCAN_END_WINDOW=20
LP_COMMON := $(FLOW_COMMON) lp/lp.mk

$(LP_DIR)/synth.stamp: FORCE $(LP_RTL_DIR)/patched
	$(call stamp,$(LP_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS))

lp-synth: $(LP_DIR)/synth.v
$(LP_DIR)/synth.v: $(LP_DIR)/synth.stamp
	$(call run_synthesis,$@,$(LP_RTL_FILES),$(SDC_FUNC),$(LP_DIR)/synth)

$(LP_DIR)/floorplan.stamp: FORCE $(LP_DIR)/synth.v
	$(call stamp,$(LP_DIR)/synth.v $(LP_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl,$(DIE_HEIGHT) $(LP_LAYOUT))

lp-floorplan: $(LP_DIR)/2_floorplan.odb
$(LP_DIR)/2_floorplan.odb: $(LP_DIR)/floorplan.stamp
	$(call run_layout,floorplan.tcl,$(LP_DIR)/2_floorplan.log,$(LP_LAYOUT))
	$(call check_layout_log,$(LP_DIR)/2_floorplan.log)

$(LP_DIR)/place.stamp: FORCE $(LP_DIR)/2_floorplan.odb
	$(call stamp,$(LP_DIR)/2_floorplan.def $(LP_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report_groups.tcl flow/spares.tcl,$(LP_LAYOUT))

lp-place: $(LP_DIR)/3_place.odb
$(LP_DIR)/3_place.odb: $(LP_DIR)/place.stamp
	$(call run_layout,place.tcl,$(LP_DIR)/3_place.log,$(LP_LAYOUT))
	$(call check_layout_log,$(LP_DIR)/3_place.log)
	@if [ -s $(LP_DIR)/reports/3_place_unconstrained.rpt ]; then \
		cat $(LP_DIR)/reports/3_place_unconstrained.rpt; echo "unconstrained endpoints after placement" >&2; exit 1; fi
	$(call save_picture,$(LP_DIR)/3_place.def,$(LP_DIR)/place.png)

$(LP_DIR)/cts.stamp: FORCE $(LP_DIR)/3_place.odb
	$(call stamp,$(LP_DIR)/3_place.def $(LP_COMMON) flow/cts.tcl flow/vt_swap.tcl flow/clock_insertion.tcl,$(LP_LAYOUT))

lp-cts: $(LP_DIR)/4_cts.odb
$(LP_DIR)/4_cts.odb: $(LP_DIR)/cts.stamp
	$(call run_layout,cts.tcl,$(LP_DIR)/4_cts.log,$(LP_LAYOUT))
	$(call check_layout_log,$(LP_DIR)/4_cts.log)

$(LP_DIR)/route.stamp: FORCE $(LP_DIR)/4_cts.odb
	$(call stamp,$(LP_DIR)/4_cts.def $(LP_COMMON) flow/route.tcl flow/vt_swap.tcl,$(LP_LAYOUT))

lp-route: $(LP_DIR)/5_2_route.odb
$(LP_DIR)/5_2_route.odb: $(LP_DIR)/route.stamp
	$(call run_layout,route.tcl,$(LP_DIR)/5_route.log,$(LP_LAYOUT))
	$(call check_layout_log,$(LP_DIR)/5_route.log)

# TIMING ECO
# As for release 1.2: the last misses are mended on the routed database, a few ps past zero. The clock
# layer rule is checked on the routed layout first, and a tree stub that it finds too long is mended in
# the same stage. The check's exit status 1 (a violation) is what the stage mends; 2 stops it.
LP_ECO := TIMING_ECO_MARGIN=5 CLOCK_STUB_REPORT=$(LP_DIR)/reports/5_2_route_clock_layers.txt

$(LP_DIR)/timing_eco.stamp: FORCE $(LP_DIR)/5_2_route.odb
	$(call stamp,$(LP_DIR)/5_2_route.def $(LP_COMMON) flow/timing_eco.tcl flow/vt_swap.tcl flow/clock_insertion.tcl \
		checks/rule_clock_layers.py checks/layout_common.py,$(LP_LAYOUT) $(LP_ECO))

lp-timing-eco: $(LP_DIR)/5_3_timing_eco.odb
$(LP_DIR)/5_3_timing_eco.odb: $(LP_DIR)/timing_eco.stamp
	mkdir -p $(LP_DIR)/reports
	$(OPENROAD) -python -exit -no_init -no_splash checks/rule_clock_layers.py $(LP_DIR)/5_2_route.def \
		> $(LP_DIR)/reports/5_2_route_clock_layers.txt 2>&1; test $$? -le 1
	$(call run_layout,timing_eco.tcl,$(LP_DIR)/5_3_timing_eco.log,$(LP_LAYOUT) $(LP_ECO))
	$(call check_layout_log,$(LP_DIR)/5_3_timing_eco.log)

$(LP_DIR)/final.stamp: FORCE $(LP_DIR)/5_3_timing_eco.odb
	$(call stamp,$(LP_DIR)/5_3_timing_eco.def $(LP_COMMON) flow/final.tcl,$(LP_LAYOUT))

lp-final: $(LP_DIR)/6_final.odb
$(LP_DIR)/6_final.odb: $(LP_DIR)/final.stamp
	$(call run_layout,final.tcl,$(LP_DIR)/6_final.log,$(LP_LAYOUT) FINAL_START=5_3_timing_eco.odb)
	$(call check_layout_log,$(LP_DIR)/6_final.log)
	$(call save_picture,$(LP_DIR)/6_final.def,$(LP_DIR)/final.png)

$(LP_DIR)/6_final.gds: $(LP_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(LP_DIR)/6_final.def,$@,$(LP_DIR)/6_final_gds.log)

# CORE RESET TERM IN METAL
# flow/metal_eco.tcl reconnects two spare gates on the layout's final database as eco/axi_core_reset.change
# says, as for release 1.3, and stops on any change to a cell. The release's RTL is synthesized on its own as
# the reference of sign-off's size and equivalence checks. The views, own checks and reports of the part that
# ships, and its sign-off configuration, read the changed layout in this folder.
LP_RESET_CHANGE := eco/axi_core_reset.change
LP_RESET_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_RESET_DESIGN)"))["files"]))')
LP_RESET_LAYOUT := BUILD_DIR=$(LP_RESET_DIR) METAL_ECO_START=$(LP_DIR)/6_final.odb METAL_ECO_CHANGE=$(LP_RESET_CHANGE)
$(LP_RESET_DIR)/%: override THREADS := $(LP_THREADS)

.PHONY: lp-reset-synth lp-reset-edit lp-reset-route lp-reset-final lp-reset-points lp-reset-gds-xor

$(LP_RESET_DIR)/synth.stamp: FORCE $(LP_RESET_SRC)/patched
	$(call stamp,$(LP_RESET_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS))

lp-reset-synth: $(LP_RESET_DIR)/synth.v
$(LP_RESET_DIR)/synth.v: $(LP_RESET_DIR)/synth.stamp
	$(call run_synthesis,$@,$(LP_RESET_FILES),$(SDC_FUNC),$(LP_RESET_DIR)/synth)

$(LP_RESET_DIR)/edit.stamp: FORCE $(LP_DIR)/6_final.odb
	$(call stamp,$(LP_DIR)/6_final.def $(LP_RESET_CHANGE) $(FLOW_COMMON) flow/metal_eco.tcl,$(LP_RESET_LAYOUT))

lp-reset-edit: $(LP_RESET_DIR)/metal_eco_held.def
$(LP_RESET_DIR)/metal_eco_held.def: $(LP_RESET_DIR)/edit.stamp flow/metal_eco_routes.py
	rm -f $(LP_RESET_DIR)/metal_eco_edit.def $@
	$(call run_layout,metal_eco.tcl,$(LP_RESET_DIR)/6_1_edit.log,$(LP_RESET_LAYOUT) METAL_ECO_PHASE=edit)
	python3 flow/metal_eco_routes.py hold $(LP_RESET_DIR)/metal_eco_edit.def $(LP_RESET_DIR)/metal_eco_nets.txt \
		--tech-lef $(DROP_TECH_LEF) -o $@

lp-reset-route: $(LP_RESET_DIR)/metal_eco_routed.def
$(LP_RESET_DIR)/metal_eco_routed.def: $(LP_RESET_DIR)/metal_eco_held.def
	rm -f $@
	$(call run_layout,metal_eco.tcl,$(LP_RESET_DIR)/6_2_route.log,$(LP_RESET_LAYOUT) METAL_ECO_PHASE=route)
	grep 'metal eco: router violations' $(LP_RESET_DIR)/6_2_route.log

lp-reset-final: $(LP_RESET_DIR)/6_final.odb
$(LP_RESET_DIR)/6_final.odb: $(LP_RESET_DIR)/metal_eco_routed.def
	python3 flow/metal_eco_routes.py splice $(LP_RESET_DIR)/metal_eco_edit.def $< $(LP_RESET_DIR)/metal_eco_nets.txt \
		-o $(LP_RESET_DIR)/metal_eco_spliced.def
	$(call run_layout,metal_eco.tcl,$(LP_RESET_DIR)/6_3_final.log,$(LP_RESET_LAYOUT) METAL_ECO_PHASE=final)
	$(call check_layout_log,$(LP_RESET_DIR)/6_3_final.log)
	$(call save_picture,$(LP_RESET_DIR)/6_final.def,$(LP_RESET_DIR)/final.png)

$(LP_RESET_DIR)/6_final.gds: $(LP_RESET_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(LP_RESET_DIR)/6_final.def,$@,$(LP_RESET_DIR)/6_final_gds.log)

lp: $(LP_DIR)/6_final.gds $(LP_RESET_DIR)/6_final.gds $(LP_RESET_DIR)/synth.v

# The touched nets and the register pins on them, timed on the final database in each mode.
lp-reset-points: $(LP_RESET_DIR)/6_final.odb
	$(call run_layout,metal_eco.tcl,$(LP_RESET_DIR)/reports/metal_eco_func.txt,$(LP_RESET_LAYOUT) METAL_ECO_PHASE=report \
		METAL_ECO_MODE=func)
	$(call run_layout,metal_eco.tcl,$(LP_RESET_DIR)/reports/metal_eco_shift.txt,$(LP_RESET_LAYOUT) METAL_ECO_PHASE=report \
		METAL_ECO_MODE=shift SDC_FILE=$(SDC_SHIFT))
	grep -h 'worst setup' $(LP_RESET_DIR)/reports/metal_eco_func.txt $(LP_RESET_DIR)/reports/metal_eco_shift.txt

# Only metal and via layers may change against the layout's GDS.
lp-reset-gds-xor: $(LP_DIR)/6_final.gds $(LP_RESET_DIR)/6_final.gds
	mkdir -p $(LP_RESET_DIR)/gds_xor
	status=0; \
	$(GDS_XOR) $(LP_DIR)/6_final.gds $(LP_RESET_DIR)/6_final.gds --report $(LP_RESET_DIR)/gds_xor/report.txt \
		> $(LP_RESET_DIR)/gds_xor/report.log 2>&1 || status=$$?; \
	grep -v ' same$$' $(LP_RESET_DIR)/gds_xor/report.log; \
	exit $$status

# VIEWS
# The LEF abstract is release 1.1's file; the Liberty and SDC views are the release's own. The part that
# ships hands off views/release-1.4, and the layout without the core reset term keeps its own in
# views/release-1.4-layout.
LP_VIEW_DIR := $(LP_RESET_DIR)/views
LP_COMMITTED_VIEW_DIR := views/release-1.4
LP_LAYOUT_VIEW_DIR := $(LP_DIR)/views
LP_LAYOUT_COMMITTED_VIEW_DIR := views/release-1.4-layout
LP_VIEWS := $(filter-out hkc.lef,$(COMMITTED_VIEWS))

$(LP_VIEW_DIR)/views.inputs: FORCE $(LP_RESET_DIR)/6_final.odb $(LP_RESET_DIR)/6_final.gds
	$(call view_inputs,$(LP_RESET_DIR))

$(LP_VIEW_DIR)/views.stamp: $(LP_VIEW_DIR)/views.inputs
	$(call build_views,$(LP_RESET_DIR),$(LP_VIEW_DIR))

$(LP_LAYOUT_VIEW_DIR)/views.inputs: FORCE $(LP_DIR)/6_final.odb $(LP_DIR)/6_final.gds
	$(call view_inputs,$(LP_DIR))

$(LP_LAYOUT_VIEW_DIR)/views.stamp: $(LP_LAYOUT_VIEW_DIR)/views.inputs
	$(call build_views,$(LP_DIR),$(LP_LAYOUT_VIEW_DIR))

lp-views: $(LP_VIEW_DIR)/views.stamp
lp-layout-views: $(LP_LAYOUT_VIEW_DIR)/views.stamp

update-lp-views: lp-views lp-layout-views
	mkdir -p $(LP_COMMITTED_VIEW_DIR) $(LP_LAYOUT_COMMITTED_VIEW_DIR)
	cd $(LP_VIEW_DIR) && cp $(LP_VIEWS) $(CURDIR)/$(LP_COMMITTED_VIEW_DIR)/
	cd $(LP_LAYOUT_VIEW_DIR) && cp $(LP_VIEWS) $(CURDIR)/$(LP_LAYOUT_COMMITTED_VIEW_DIR)/

# OWN CHECKS
# Release 1.1's insertion delays are kept within 10 ps, and every part of the standard-cell area has a
# spare set within 40 um. The metal change moves no cell, so the placed-padding rule reads the layout's
# placement.
LP_CHECK_SETTINGS := DESIGN=$(LP_RESET_DESIGN) WORK=build/checks-lp SPARE_REACH_UM=40 SCAN_OPTIONS="--balance 1" \
	PLACED_DEF=$(LP_DIR)/3_place.def SKEW_OPTIONS="--scan-ends $(foreach clock,$(FAST_INSERTION),--insertion $(clock))"

lp-checks: $(LP_RESET_DIR)/6_final.odb lp-views
	$(call run_own_checks,$(LP_RESET_DIR),$(LP_CHECK_SETTINGS))

lp-reports: $(LP_RESET_DIR)/6_final.odb
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) flow/report_paths.sh $(LP_RESET_DIR) $(LP_RESET_DIR)/reports

# PICTURE
lp-picture: $(LP_RESET_DIR)/6_final.odb
	$(call save_picture,$(LP_RESET_DIR)/6_final.def,$(LP_RESET_DIR)/layout.png,0.37)
	cp $(LP_RESET_DIR)/layout.png doc/layout-release-1.4.png

# The spare reach check must fail on the final layout with one set taken out, and with none.
lp-spare-reach-check: $(LP_RESET_DIR)/6_final.odb
	SPARE_DEF=$(LP_RESET_DIR)/6_final.def WORK=build/checks-lp OPENROAD=$(OPENROAD) sh tests/cases/spare_reach/run

# POWER AFTER THE CLOCK TREE
# Each lever is judged at the clock-tree stage, on the workload's activity from a simulation of that
# stage's netlist, against release 1.1's function laid out with the same scripts (LP_VARIANT=base).
LP_POWER_DESIGN := $(if $(filter base,$(LP_VARIANT)),$(ECO_DESIGN),$(LP_DESIGN))

lp-cts-power: $(LP_DIR)/4_cts.odb
	python3 checks/stage_power.py $(LP_DIR) 4_cts $(LP_POWER_DESIGN) $(LP_DIR)/stage_power \
		--limits signoff/hkc_lp.limits.toml --threads $(LP_THREADS) | tee $(LP_DIR)/reports/4_cts_power.txt
	grep -q '^STAGE_POWER PASS' $(LP_DIR)/reports/4_cts_power.txt

# The SRAM clock assertion must fire on a copy whose way-0 value gates lose the commit's write term.
lp-sram-clock-check: $(LP_RESET_SRC)/patched
	sh tests/cases/sram_clock_enable/run.sh $(LP_RESET_SRC) build/sram-clock-enable

# Two mutants that the locked bench leaves alive: one is caught by a directed case at the ports, the other
# is shown unobservable with scan_en at 0 by a proof, which must fail on two bad variants. A check bound into
# every clock gate must find each register gate open during reset, and must catch each of the register gate
# enables with its reset term dropped, one copy of the RTL each.
lp-mutant-tests: $(LP_RESET_SRC)/patched
	sh tests/cases/lp_mutants/run.sh build/lp-mutants $(LP_RESET_SRC)

# CI
# CI takes the release that ships through global placement: the floorplan and scan check on the placed
# layout, which must also fail on a copy with a turned macro, the proof of the placed netlist against the
# layout's RTL, and sign-off's early check on the placed DEF. The core reset term is made after routing,
# so CI does not reach it.
LP_EQ_DIR := $(abspath $(LP_DIR))/equivalence

lp-ci-flow: $(LP_DIR)/3_place.odb
	mkdir -p $(LP_DIR)/reports
	$(call run_floorplan_check,$(LP_DIR)/3_place.def,$(LP_DIR)/reports/floorplan_check.txt) \
		|| { cat $(LP_DIR)/reports/floorplan_check.txt; exit 1; }
	sed -n '/^outline/,$$p' $(LP_DIR)/reports/floorplan_check.txt
	python3 tests/cases/floorplan_check/bad_macro.py $(LP_DIR)/3_place.def $(LP_DIR)/bad_macro.def
	if $(call run_floorplan_check,$(LP_DIR)/bad_macro.def,$(LP_DIR)/reports/floorplan_check_bad.txt); then \
		echo "the floorplan check passed a DEF with a turned macro" >&2; exit 1; fi
	grep FAIL $(LP_DIR)/reports/floorplan_check_bad.txt

lp-equivalence: EQ_DIR = $(LP_EQ_DIR)
lp-equivalence: $(LP_DIR)/3_place.odb
	$(call run_equivalence,$(LP_DIR)/3_place.v,$(LP_RTL_FILES),$(LP_DIR)/synth/stages)

lp-early: $(LP_DIR)/3_place.odb
	$(SIGNOFF) run signoff/hkc_lp.toml --early $(LP_DIR)/3_place.def
