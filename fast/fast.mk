# RELEASE 1.2
# The 1.25 GHz speed grade: release 1.1's function, laid out anew from synthesis at an 800 ps core period
# on release 1.1's outline, pins and floorplan. The RTL is release 1.1's, the DELETE patch applied to a
# copy of rtl/, and every stage runs release 1.0's scripts with the grade's settings below.
FAST_DIR := build/hkc_fast
FAST_DESIGN := fast/hkc_fast.json
FAST_RTL_FILES = $(ECO_RTL_FILES)
FAST_PERIOD := 800

# The constraints read CLK_PERIOD in every tool that reads them, the flow's checks included, and every
# session on the grade's layout reads the SLVT libraries.
$(FAST_DIR)/%: export CLK_PERIOD := $(FAST_PERIOD)
$(FAST_DIR)/%: export VT_FLAVORS := L R SL

# Synthesis maps to LVT and RVT, as for release 1.0. The layout reads SLVT too, but only the grade's own
# Vt step places it: repair never picks it.
FAST_DONT_USE := $(DONT_USE_CELLS) *_ASAP7_75t_SL
# Release 1.1's insertion delays, mean at SS and FF in ps, which the chip balances its branches to.
FAST_INSERTION := clk=294.1/172.3 s_axi_aclk=266.4/158.2

# Layout settings by stage: rail feeds in the grid (floorplan), spare cells (placement), the insertion
# trim and SLVT on paths that fail on the tree's estimate by less than 20 ps (clock tree), SLVT on paths
# that fail on the global route (routing).
FAST_LAYOUT := BUILD_DIR=$(FAST_DIR) CLK_PERIOD=$(FAST_PERIOD) VT_FLAVORS="L R SL" DONT_USE_CELLS="$(FAST_DONT_USE)" \
	RAIL_FEEDS=1 SPARE_AREA_PCT=1 CLOCK_INSERTION="$(FAST_INSERTION)" CTS_SLVT_MARGIN=20 ROUTE_SLVT_MARGIN=0
FAST_COMMON := $(FLOW_COMMON)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-route fast-timing-eco fast-final fast fast-views update-fast-views fast-checks liberty-compare fast-picture

$(FAST_DIR)/synth.stamp: FORCE $(ECO_SRC)/patched
	$(call stamp,$(FAST_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS) $(FAST_PERIOD))

fast-synth: $(FAST_DIR)/synth.v
$(FAST_DIR)/synth.v: $(FAST_DIR)/synth.stamp
	$(call run_synthesis,$@,$(FAST_RTL_FILES),$(SDC_FUNC),$(FAST_DIR)/synth)

$(FAST_DIR)/floorplan.stamp: FORCE $(FAST_DIR)/synth.v
	$(call stamp,$(FAST_DIR)/synth.v $(FAST_COMMON) flow/floorplan.tcl flow/power_grid.tcl flow/scan_swap.tcl,$(DIE_HEIGHT) $(FAST_LAYOUT))

fast-floorplan: $(FAST_DIR)/2_floorplan.odb
$(FAST_DIR)/2_floorplan.odb: $(FAST_DIR)/floorplan.stamp
	$(call run_layout,floorplan.tcl,$(FAST_DIR)/2_floorplan.log,$(FAST_LAYOUT))
	$(call check_layout_log,$(FAST_DIR)/2_floorplan.log)

$(FAST_DIR)/place.stamp: FORCE $(FAST_DIR)/2_floorplan.odb
	$(call stamp,$(FAST_DIR)/2_floorplan.def $(FAST_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report_groups.tcl flow/spares.tcl,$(FAST_LAYOUT))

fast-place: $(FAST_DIR)/3_place.odb
$(FAST_DIR)/3_place.odb: $(FAST_DIR)/place.stamp
	$(call run_layout,place.tcl,$(FAST_DIR)/3_place.log,$(FAST_LAYOUT))
	$(call check_layout_log,$(FAST_DIR)/3_place.log)
	@if [ -s $(FAST_DIR)/reports/3_place_unconstrained.rpt ]; then \
		cat $(FAST_DIR)/reports/3_place_unconstrained.rpt; echo "unconstrained endpoints after placement" >&2; exit 1; fi
	$(call save_picture,$(FAST_DIR)/3_place.def,$(FAST_DIR)/place.png)

$(FAST_DIR)/cts.stamp: FORCE $(FAST_DIR)/3_place.odb
	$(call stamp,$(FAST_DIR)/3_place.def $(FAST_COMMON) flow/cts.tcl flow/vt_swap.tcl flow/clock_insertion.tcl,$(FAST_LAYOUT))

fast-cts: $(FAST_DIR)/4_cts.odb
$(FAST_DIR)/4_cts.odb: $(FAST_DIR)/cts.stamp
	$(call run_layout,cts.tcl,$(FAST_DIR)/4_cts.log,$(FAST_LAYOUT))
	$(call check_layout_log,$(FAST_DIR)/4_cts.log)

$(FAST_DIR)/route.stamp: FORCE $(FAST_DIR)/4_cts.odb
	$(call stamp,$(FAST_DIR)/4_cts.def $(FAST_COMMON) flow/route.tcl flow/vt_swap.tcl,$(FAST_LAYOUT))

fast-route: $(FAST_DIR)/5_2_route.odb
$(FAST_DIR)/5_2_route.odb: $(FAST_DIR)/route.stamp
	$(call run_layout,route.tcl,$(FAST_DIR)/5_route.log,$(FAST_LAYOUT))
	$(call check_layout_log,$(FAST_DIR)/5_route.log)

# TIMING ECO
# The last misses are mended on the routed database, over extracted parasitics, aiming a few ps past
# zero because the sign-off timer and the layout tool's differ by that much.
FAST_ECO := TIMING_ECO_MARGIN=5

$(FAST_DIR)/timing_eco.stamp: FORCE $(FAST_DIR)/5_2_route.odb
	$(call stamp,$(FAST_DIR)/5_2_route.def $(FAST_COMMON) flow/timing_eco.tcl flow/vt_swap.tcl flow/clock_insertion.tcl,$(FAST_LAYOUT) $(FAST_ECO))

fast-timing-eco: $(FAST_DIR)/5_3_timing_eco.odb
$(FAST_DIR)/5_3_timing_eco.odb: $(FAST_DIR)/timing_eco.stamp
	$(call run_layout,timing_eco.tcl,$(FAST_DIR)/5_3_timing_eco.log,$(FAST_LAYOUT) $(FAST_ECO))
	$(call check_layout_log,$(FAST_DIR)/5_3_timing_eco.log)

$(FAST_DIR)/final.stamp: FORCE $(FAST_DIR)/5_3_timing_eco.odb
	$(call stamp,$(FAST_DIR)/5_3_timing_eco.def $(FAST_COMMON) flow/final.tcl,$(FAST_LAYOUT))

fast-final: $(FAST_DIR)/6_final.odb
$(FAST_DIR)/6_final.odb: $(FAST_DIR)/final.stamp
	$(call run_layout,final.tcl,$(FAST_DIR)/6_final.log,$(FAST_LAYOUT) FINAL_START=5_3_timing_eco.odb)
	$(call check_layout_log,$(FAST_DIR)/6_final.log)
	$(call save_picture,$(FAST_DIR)/6_final.def,$(FAST_DIR)/final.png)

$(FAST_DIR)/6_final.gds: $(FAST_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(FAST_DIR)/6_final.def,$@,$(FAST_DIR)/6_final_gds.log)

fast: $(FAST_DIR)/6_final.gds

# VIEWS
FAST_VIEW_DIR := $(FAST_DIR)/views
FAST_COMMITTED_VIEW_DIR := views/release-1.2

$(FAST_VIEW_DIR)/views.inputs: FORCE $(FAST_DIR)/6_final.odb $(FAST_DIR)/6_final.gds
	$(call view_inputs,$(FAST_DIR))

$(FAST_VIEW_DIR)/views.stamp: $(FAST_VIEW_DIR)/views.inputs
	$(call build_views,$(FAST_DIR),$(FAST_VIEW_DIR))

fast-views: $(FAST_VIEW_DIR)/views.stamp

update-fast-views: fast-views
	mkdir -p $(FAST_COMMITTED_VIEW_DIR)
	cd $(FAST_VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/$(FAST_COMMITTED_VIEW_DIR)/

# OWN CHECKS
# The grade's layout keeps release 1.1's clock insertion delays (mean at SS and FF, in ps) within 10 ps.
FAST_CHECK_SETTINGS := DESIGN=$(FAST_DESIGN) WORK=build/checks-fast CLK_PERIOD=$(FAST_PERIOD) VT_FLAVORS="L R SL" \
	SKEW_OPTIONS="$(foreach clock,$(FAST_INSERTION),--insertion $(clock))"

fast-checks: $(FAST_DIR)/6_final.odb
	$(call run_own_checks,$(FAST_DIR),$(FAST_CHECK_SETTINGS))

# LIBERTY ARCS BETWEEN RELEASES
# The worst change of each port group's arcs, from release 1.0 to 1.1, from 1.1 to 1.2, from 1.2 to 1.3
# and from 1.1 to 1.4, over the committed views, for the integration notes: over every table entry, and at
# the operating point of the constraints (10 fF on each output, the transitions of their driving cell).
# Release 1.4's rst_n has setup and hold arcs to s_axi_aclk, which release 1.1's lacks, since the AXI
# slave's ready takes it.
LIBERTY_COMPARE_DIR := build/liberty-compare
define compare_views
	python3 checks/liberty_compare.py $(foreach corner,$(VIEW_CORNERS),$(1)/hkc_$(corner).lib $(2)/hkc_$(corner).lib) \
		$(4) --rst $(LIBERTY_COMPARE_DIR)/$(3).rst > $(LIBERTY_COMPARE_DIR)/$(3).txt
	tail -1 $(LIBERTY_COMPARE_DIR)/$(3).txt
	python3 checks/liberty_compare.py $(foreach corner,$(VIEW_CORNERS),$(1)/hkc_$(corner).lib $(2)/hkc_$(corner).lib) \
		$(4) --operating-point --rst $(LIBERTY_COMPARE_DIR)/$(3)-operating-point.rst > $(LIBERTY_COMPARE_DIR)/$(3)-operating-point.txt
	tail -1 $(LIBERTY_COMPARE_DIR)/$(3)-operating-point.txt
endef

liberty-compare:
	mkdir -p $(LIBERTY_COMPARE_DIR)
	$(call compare_views,views,views/release-1.1,release-1.0-to-1.1)
	$(call compare_views,views/release-1.1,$(FAST_COMMITTED_VIEW_DIR),release-1.1-to-1.2)
	$(call compare_views,$(FAST_COMMITTED_VIEW_DIR),views/release-1.3,release-1.2-to-1.3)
	$(call compare_views,views/release-1.1,$(LP_COMMITTED_VIEW_DIR),release-1.1-to-1.4,--new-arcs rst_n)

# PICTURE
# The grade's final layout, at the scale of the README's picture of release 1.0.
fast-picture: $(FAST_DIR)/6_final.odb
	$(call save_picture,$(FAST_DIR)/6_final.def,$(FAST_DIR)/layout.png,0.37)
	cp $(FAST_DIR)/layout.png doc/layout-release-1.2.png
