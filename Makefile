BUILD_DIR := build/hkc
include tools/tools.mk

SDC_FUNC := constraints/hkc_func.sdc
SDC_SHIFT := constraints/hkc_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cells that neither synthesis nor repair may use: the weakest and most pin-dense sizes, the flop
# without a scan twin, and the scan flops and clock gates, which only the scan swap and the RTL place.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* DHL* DLL*
export DONT_USE_CELLS

# Height of the die in um; the width follows at 1.3 times the height.
DIE_HEIGHT := 211

.PHONY: all synth floorplan place cts route final gds views update-views reports picture signoff model bench bench-four-state ci ci-flow early equivalence clean FORCE \
	release-1.0-layout release-1.1-layout release-1.2-layout release-1.3-layout release-1.4-layout fast-reports \
	signoff-runs signoff-checks signoff-checks-all ci-function ci-delete ci-fast ci-drop ci-lp ci-lp-reset \
	eco-rtl eco-synth eco eco-register-check eco-equivalence eco-signoff eco-reports eco-views update-eco-views eco-bench eco-bench-four-state
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, never for a date alone. Each stamp holds the
# hashes of a stage's input files and settings, and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS)'; echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

FLOW_COMMON := flow/setup.tcl $(SDC_FUNC) Makefile tools/tools.mk tools/layout_hooks.tcl

$(BUILD_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS))

$(BUILD_DIR)/floorplan.stamp: FORCE $(BUILD_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl,$(DIE_HEIGHT))

$(BUILD_DIR)/place.stamp: FORCE $(BUILD_DIR)/2_floorplan.odb
	$(call stamp,$(BUILD_DIR)/2_floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report_groups.tcl,)

$(BUILD_DIR)/cts.stamp: FORCE $(BUILD_DIR)/3_place.odb
	$(call stamp,$(BUILD_DIR)/3_place.def $(FLOW_COMMON) flow/cts.tcl,)

$(BUILD_DIR)/route.stamp: FORCE $(BUILD_DIR)/4_cts.odb
	$(call stamp,$(BUILD_DIR)/4_cts.def $(FLOW_COMMON) flow/route.tcl,)

$(BUILD_DIR)/final.stamp: FORCE $(BUILD_DIR)/5_2_route.odb
	$(call stamp,$(BUILD_DIR)/5_2_route.def $(FLOW_COMMON) flow/final.tcl,)

# STAGES
synth: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run_synthesis,$@,$(RTL_FILES),$(SDC_FUNC),$(BUILD_DIR)/synth)

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run_layout,floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)
	$(call check_layout_log,$(BUILD_DIR)/2_floorplan.log)

place: $(BUILD_DIR)/3_place.odb
$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/place.stamp
	$(call run_layout,place.tcl,$(BUILD_DIR)/3_place.log)
	$(call check_layout_log,$(BUILD_DIR)/3_place.log)
	@if [ -s $(BUILD_DIR)/reports/3_place_unconstrained.rpt ]; then \
		cat $(BUILD_DIR)/reports/3_place_unconstrained.rpt; echo "unconstrained endpoints after placement" >&2; exit 1; fi
	$(call save_picture,$(BUILD_DIR)/3_place.def,$(BUILD_DIR)/place.png)

cts: $(BUILD_DIR)/4_cts.odb
$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run_layout,cts.tcl,$(BUILD_DIR)/4_cts.log)
	$(call check_layout_log,$(BUILD_DIR)/4_cts.log)

route: $(BUILD_DIR)/5_2_route.odb
$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/route.stamp
	$(call run_layout,route.tcl,$(BUILD_DIR)/5_route.log)
	$(call check_layout_log,$(BUILD_DIR)/5_route.log)

final: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/final.stamp
	$(call run_layout,final.tcl,$(BUILD_DIR)/6_final.log)
	$(call check_layout_log,$(BUILD_DIR)/6_final.log)
	$(call save_picture,$(BUILD_DIR)/6_final.def,$(BUILD_DIR)/final.png)

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(BUILD_DIR)/6_final.def,$@,$(BUILD_DIR)/6_final_gds.log)

# VIEWS
# Hand-off views of the final layout. Each timing view is written in a session of its own corner, from
# the functional constraints without their driving cells. The kit has one set of extraction rules, so
# every corner's SPEF holds the same parasitics. The LEF, the Liberty files and the SDCs are also kept in
# views/, and sign-off holds those copies to the ones built here.
VIEW_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
COMMITTED_VIEWS := hkc.lef $(foreach corner,$(VIEW_CORNERS),hkc_$(corner).lib) hkc_func.sdc hkc_shift.sdc

# $(1): the layout's build folder, $(2): its views folder
define view_inputs
	$(call stamp,$(1)/6_final.def $(1)/6_final.spef $(1)/6_final.gds $(FLOW_COMMON) $(SDC_SHIFT) flow/views.tcl,$(VIEW_CORNERS))
endef

define build_views
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(2)/hkc_func_views.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call run_layout,views.tcl,$(2)/liberty_$(corner).log,BUILD_DIR=$(1) VIEW=liberty VIEW_CORNER=$(corner) VIEW_SDC=$(2)/hkc_func_views.sdc)
	)
	$(call run_layout,views.tcl,$(2)/abstract.log,BUILD_DIR=$(1) VIEW=abstract VIEW_CORNER=slow VIEW_MODE=func)
	$(call run_layout,views.tcl,$(2)/sdc_shift.log,BUILD_DIR=$(1) VIEW=sdc VIEW_CORNER=slow VIEW_MODE=shift SDC_FILE=$(SDC_SHIFT))
	cp $(1)/6_final.gds $(2)/hkc.gds
	cp $(1)/6_final.def $(2)/hkc.def
	cp $(1)/6_final.v $(2)/hkc.v
	$(foreach corner,$(VIEW_CORNERS),cp $(1)/6_final.spef $(2)/hkc_$(corner).spef;)
	cd $(2) && sha256sum hkc.gds hkc.def hkc.v $(COMMITTED_VIEWS) \
		$(foreach corner,$(VIEW_CORNERS),hkc_$(corner).spef) > views.stamp
	cat $(2)/views.stamp
endef

$(VIEW_DIR)/views.inputs: FORCE $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
	$(call view_inputs,$(BUILD_DIR))

views: $(VIEW_DIR)/views.stamp
$(VIEW_DIR)/views.stamp: $(VIEW_DIR)/views.inputs
	$(call build_views,$(BUILD_DIR),$(VIEW_DIR))

# The committed copies are renewed by hand after a layout change, and the change is committed with them.
update-views: views
	mkdir -p views
	cd $(VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/views/

include eco/delete.mk
include fast/fast.mk
include eco/drop.mk
include lp/lp.mk

# PATH AND RISK REPORTS
# Worst paths by clock, port group and mode, and the figures of the three known risks, from the final
# layout into $(BUILD_DIR)/reports/paths.txt. The parasitics are extracted again from the final DEF.
reports: $(BUILD_DIR)/6_final.odb
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) flow/report_paths.sh $(BUILD_DIR) $(BUILD_DIR)/reports

eco-reports: $(ECO_DIR)/6_final.odb
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) flow/report_paths.sh $(ECO_DIR) $(ECO_DIR)/reports

fast-reports: $(FAST_DIR)/6_final.odb
	CLK_PERIOD=$(FAST_PERIOD) OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) flow/report_paths.sh $(FAST_DIR) $(FAST_DIR)/reports

# PICTURE
# The README's picture of the final layout, about 800 pixels across the die's 274 um.
picture: $(BUILD_DIR)/6_final.odb
	$(call save_picture,$(BUILD_DIR)/6_final.def,$(BUILD_DIR)/layout.png,0.37)
	cp $(BUILD_DIR)/layout.png doc/layout.png

# SIGN-OFF
# Every stage of the five releases is built again from nothing before the sign-off command, the
# project's own checks and the path reports run. Each runs whatever the others give, and the target fails
# if any fails. Release 1.1 is the ECO on release 1.0's routed database, with its equivalence proofs and
# the ECO's own register check; release 1.2 is the 1.25 GHz grade, laid out anew; release 1.3 is the
# metal-only ECO on release 1.2's final database, with its proofs, the stage's stop on a new cell and the
# masks that change; release 1.4 is the low-power product grade, laid out anew, with its core reset term
# made in metal on its final database, with the timing of the touched nets and the masks that change.
# Releases 1.0 and 1.4 are built side by side, each at its own thread count, then 1.1 and 1.2, then 1.3.
# Two streams then run side by side on the finished layouts, which neither changes: the sign-off runs,
# one at a time since each takes up to 36 GB, at THREADS (8) threads; and the own checks, proofs and path
# reports of the five releases in the same order, one step at a time (make -j 1), at SIGNOFF_CHECK_THREADS
# (6) threads and a few GB. Each stream writes its log to build/signoff/ and prints it when it ends.
SIGNOFF_OUT := build/signoff/hkc
ECO_SIGNOFF_OUT := build/signoff/hkc_delete
FAST_SIGNOFF_OUT := build/signoff/hkc_fast
DROP_SIGNOFF_OUT := build/signoff/hkc_fast_drop
LP_SIGNOFF_OUT := build/signoff/hkc_lp
LP_RESET_SIGNOFF_OUT := build/signoff/hkc_lp_reset
SIGNOFF_CHECK_THREADS := 6
ECO_CHECK_SETTINGS := DESIGN=$(ECO_DESIGN) WORK=build/checks-delete PLACED_DEF=$(ECO_DIR)/5_2_route.def
signoff:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(FAST_DIR) $(DROP_DIR) $(LP_DIR) $(LP_RESET_DIR)
	$(MAKE) -j 2 release-1.0-layout release-1.4-layout
	$(MAKE) -j 2 release-1.1-layout release-1.2-layout
	$(MAKE) release-1.3-layout
	$(MAKE) -j 2 -k signoff-runs signoff-checks

# The sign-off command on the five releases and release 1.4's metal change, one after another.
signoff-runs:
	mkdir -p build/signoff
	status=0; { \
	$(call run_signoff,$(SIGNOFF_OUT)) || status=1; \
	$(call run_signoff,$(ECO_SIGNOFF_OUT),signoff/hkc_delete.toml) || status=1; \
	$(call run_signoff,$(FAST_SIGNOFF_OUT),signoff/hkc_fast.toml) || status=1; \
	$(call run_signoff,$(DROP_SIGNOFF_OUT),signoff/hkc_fast_drop.toml) || status=1; \
	$(call run_signoff,$(LP_SIGNOFF_OUT),signoff/hkc_lp.toml) || status=1; \
	$(call run_signoff,$(LP_RESET_SIGNOFF_OUT),signoff/hkc_lp_reset.toml) || status=1; \
	} > build/signoff/runs.log 2>&1; cat build/signoff/runs.log; exit $$status

# The own checks, proofs and path reports of the five releases, one after another.
signoff-checks:
	mkdir -p build/signoff
	status=0; { \
	$(MAKE) -j 1 THREADS=$(SIGNOFF_CHECK_THREADS) signoff-checks-all || status=1; \
	} > build/signoff/checks.log 2>&1; cat build/signoff/checks.log; exit $$status

signoff-checks-all:
	status=0; \
	$(call run_own_checks,$(BUILD_DIR)) || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) eco-equivalence eco-register-check eco-scan-equivalence eco-scan-equivalence-check || status=1; \
	$(call run_own_checks,$(ECO_DIR),$(ECO_CHECK_SETTINGS)) || status=1; \
	$(MAKE) eco-reports || status=1; \
	$(call run_own_checks,$(FAST_DIR),$(FAST_CHECK_SETTINGS)) || status=1; \
	$(MAKE) fast-reports || status=1; \
	$(MAKE) drop-equivalence drop-equivalence-check drop-scan-equivalence drop-scan-equivalence-check \
		metal-eco-stop-check gds-xor gds-xor-check drop-points || status=1; \
	$(call run_own_checks,$(DROP_DIR),$(DROP_CHECK_SETTINGS)) || status=1; \
	$(MAKE) drop-reports || status=1; \
	$(MAKE) lp-reset-gds-xor lp-reset-points || status=1; \
	$(call run_own_checks,$(LP_RESET_DIR),$(LP_CHECK_SETTINGS)) || status=1; \
	$(MAKE) lp-reports lp-spare-reach-check lp-sram-clock-check lp-mutant-tests || status=1; \
	exit $$status

release-1.0-layout: gds views
release-1.1-layout: eco eco-views
release-1.2-layout: fast fast-views
release-1.3-layout: drop drop-views
release-1.4-layout: lp lp-views lp-layout-views

# Sign-off and own checks of release 1.1 alone, on the layouts already built.
eco-signoff: eco eco-views eco-equivalence
	status=0; \
	$(call run_signoff,$(ECO_SIGNOFF_OUT),signoff/hkc_delete.toml) || status=1; \
	$(call run_own_checks,$(ECO_DIR),$(ECO_CHECK_SETTINGS)) || status=1; \
	$(MAKE) eco-reports || status=1; \
	exit $$status

# CHECKS
# CI runs synthesis through placement and the floorplan and scan check. The check must also fail on a
# copy of the placed DEF with K0 turned, its halo gone and a request pin on the wrong edge.
ci-flow: place
	mkdir -p $(BUILD_DIR)/reports
	$(call run_floorplan_check,$(BUILD_DIR)/3_place.def,$(BUILD_DIR)/reports/floorplan_check.txt) \
		|| { cat $(BUILD_DIR)/reports/floorplan_check.txt; exit 1; }
	sed -n '/^outline/,$$p' $(BUILD_DIR)/reports/floorplan_check.txt
	python3 tests/cases/floorplan_check/bad_macro.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/bad_macro.def
	if $(call run_floorplan_check,$(BUILD_DIR)/bad_macro.def,$(BUILD_DIR)/reports/floorplan_check_bad.txt); then \
		echo "the floorplan check passed a DEF with a turned macro" >&2; exit 1; fi
	grep FAIL $(BUILD_DIR)/reports/floorplan_check_bad.txt

early: $(BUILD_DIR)/3_place.odb
	$(call run_early,$(BUILD_DIR)/3_place.def)

EQ_DIR := $(abspath $(BUILD_DIR))/equivalence
equivalence: $(BUILD_DIR)/3_place.odb
	$(call run_equivalence,$(BUILD_DIR)/3_place.v,$(RTL_FILES),$(BUILD_DIR)/synth/stages)

model:
	$(MAKE) -C model

# TESTBENCH
# Every run of design.json in Verilator, as sign-off runs them, then in the four-state simulator.
bench:
	python3 tb/run_bench.py

bench-four-state:
	sh tools/run_four_state.sh

# CONTINUOUS INTEGRATION
# Sign-off's lock, design and bench checks of every release and of release 1.4's metal change, with
# coverage and mutants on release 1.0 and on the part that ships (release 1.4 with its core reset term);
# that part's bench in the four-state simulator; and release 1.4's layout through global placement with its
# floorplan and scan check, the equivalence proof of the placed netlist against the layout's RTL, and
# sign-off's early check on the placed DEF. The six sign-off runs go side by side, release 1.0's and the
# shipping part's at 6 threads and the others at 2: most of the runs of releases 1.3 and 1.4 is one
# compiler job on the bench model's largest file (about ten minutes).
ci:
	$(SIGNOFF) lock
	$(MAKE) lp-rtl
	sh tools/run_four_state.sh $(LP_RESET_DESIGN) build/bench-lp-four-state hkc_lp_reset
	$(MAKE) -j 6 --output-sync=target ci-function ci-delete ci-fast ci-drop ci-lp ci-lp-reset
	$(MAKE) lp-ci-flow
	$(MAKE) lp-equivalence
	$(MAKE) lp-early
	@echo "ci: 11 passed, 0 failed"

ci-function:
	$(SIGNOFF) run signoff/hkc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 6

ci-delete: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/hkc_delete.toml --only lock,design,bench --out build/signoff/ci-delete -j 2

ci-fast: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/hkc_fast.toml --only lock,design,bench --out build/signoff/ci-fast -j 2

ci-drop: $(DROP_SRC)/patched
	$(SIGNOFF) run signoff/hkc_fast_drop.toml --only lock,design,bench --out build/signoff/ci-drop -j 2

ci-lp: $(LP_SRC)/patched
	$(SIGNOFF) run signoff/hkc_lp.toml --only lock,design,bench --out build/signoff/ci-lp -j 2

ci-lp-reset: $(LP_RESET_SRC)/patched
	$(SIGNOFF) run signoff/hkc_lp_reset.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-lp-reset -j 6

clean:
	rm -rf $(BUILD_DIR)
