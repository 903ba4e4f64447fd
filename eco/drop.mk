# RELEASE 1.3
# STATUS.REPORT_DROPPED and a new ID, made in metal alone with the spare cells of release 1.2's final
# layout. The RTL, bench and reference-model changes are one patch, applied after the DELETE patch to a
# copy of rtl/ and tb/ in the release's folder.
DROP_DIR := build/hkc_fast_drop
DROP_SRC := $(DROP_DIR)/src
DROP_PATCH := eco/report_dropped.patch
DROP_DESIGN := eco/hkc_fast_drop.json
DROP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DROP_DESIGN)"))["files"]))')

$(DROP_DIR)/%: export CLK_PERIOD := $(FAST_PERIOD)
$(DROP_DIR)/%: export VT_FLAVORS := L R SL

.PHONY: drop-rtl drop-bench drop-bench-four-state

$(DROP_SRC)/patch.stamp: FORCE $(ECO_SRC)/patched
	$(call stamp,$(DROP_PATCH) $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v),)

drop-rtl: $(DROP_SRC)/patched
$(DROP_SRC)/patched: $(DROP_SRC)/patch.stamp
	rm -rf $(DROP_SRC)/rtl $(DROP_SRC)/tb
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(DROP_SRC)/
	patch -p1 -s -d $(DROP_SRC) < $(DROP_PATCH)
	touch $@

drop-bench: $(DROP_SRC)/patched
	python3 tb/run_bench.py $(DROP_DESIGN) build/bench-drop

drop-bench-four-state: $(DROP_SRC)/patched
	sh tools/run_four_state.sh $(DROP_DESIGN) build/bench-drop-four-state

# SYNTHESIS
# The patched RTL's own netlist is the reference of the size and equivalence checks; the layout is
# release 1.2's, changed in metal.
$(DROP_DIR)/synth.stamp: FORCE $(DROP_SRC)/patched
	$(call stamp,$(DROP_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS) $(FAST_PERIOD))

drop-synth: $(DROP_DIR)/synth.v
$(DROP_DIR)/synth.v: $(DROP_DIR)/synth.stamp
	$(call run_synthesis,$@,$(DROP_RTL_FILES),$(SDC_FUNC),$(DROP_DIR)/synth)

# THE METAL-ONLY ECO
# flow/metal_eco.tcl reconnects spare pins on release 1.2's final database as eco/report_dropped.change
# says, and stops on any change to a cell. The touched nets are routed in a scratch session in which
# every other wire is held as fixed shapes, and spliced back, so that no other net is routed again.
DROP_CHANGE := eco/report_dropped.change
DROP_LAYOUT := BUILD_DIR=$(DROP_DIR) CLK_PERIOD=$(FAST_PERIOD) VT_FLAVORS="L R SL" DONT_USE_CELLS="$(FAST_DONT_USE)" \
	METAL_ECO_START=$(FAST_DIR)/6_final.odb METAL_ECO_CHANGE=$(DROP_CHANGE)
DROP_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: drop-edit drop-route drop-final drop

$(DROP_DIR)/edit.stamp: FORCE $(FAST_DIR)/6_final.odb
	$(call stamp,$(FAST_DIR)/6_final.def $(DROP_CHANGE) $(FLOW_COMMON) flow/metal_eco.tcl,$(DROP_LAYOUT))

drop-edit: $(DROP_DIR)/metal_eco_held.def
$(DROP_DIR)/metal_eco_held.def: $(DROP_DIR)/edit.stamp flow/metal_eco_routes.py
	rm -f $(DROP_DIR)/metal_eco_edit.def $@
	$(call run_layout,metal_eco.tcl,$(DROP_DIR)/6_1_edit.log,$(DROP_LAYOUT) METAL_ECO_PHASE=edit)
	python3 flow/metal_eco_routes.py hold $(DROP_DIR)/metal_eco_edit.def $(DROP_DIR)/metal_eco_nets.txt \
		--tech-lef $(DROP_TECH_LEF) -o $@

drop-route: $(DROP_DIR)/metal_eco_routed.def
$(DROP_DIR)/metal_eco_routed.def: $(DROP_DIR)/metal_eco_held.def
	rm -f $@
	$(call run_layout,metal_eco.tcl,$(DROP_DIR)/6_2_route.log,$(DROP_LAYOUT) METAL_ECO_PHASE=route)
	grep 'metal eco: router violations' $(DROP_DIR)/6_2_route.log

drop-final: $(DROP_DIR)/6_final.odb
$(DROP_DIR)/6_final.odb: $(DROP_DIR)/metal_eco_routed.def
	python3 flow/metal_eco_routes.py splice $(DROP_DIR)/metal_eco_edit.def $< $(DROP_DIR)/metal_eco_nets.txt \
		-o $(DROP_DIR)/metal_eco_spliced.def
	$(call run_layout,metal_eco.tcl,$(DROP_DIR)/6_3_final.log,$(DROP_LAYOUT) METAL_ECO_PHASE=final)
	$(call check_layout_log,$(DROP_DIR)/6_3_final.log)
	$(call save_picture,$(DROP_DIR)/6_final.def,$(DROP_DIR)/final.png)

$(DROP_DIR)/6_final.gds: $(DROP_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(DROP_DIR)/6_final.def,$@,$(DROP_DIR)/6_final_gds.log)

drop: $(DROP_DIR)/6_final.gds $(DROP_DIR)/synth.v

# The stage must stop on a change that needs a cell that release 1.2 does not have.
DROP_STOP_DIR := build/metal-eco-stop
metal-eco-stop-check: $(FAST_DIR)/6_final.odb
	rm -rf $(DROP_STOP_DIR) && mkdir -p $(DROP_STOP_DIR)
	cat $(DROP_CHANGE) tests/cases/metal_eco_new_cell/new_cell.change > $(DROP_STOP_DIR)/change
	status=0; $(call try_layout,metal_eco.tcl,$(DROP_STOP_DIR)/edit.log,$(DROP_LAYOUT) BUILD_DIR=$(DROP_STOP_DIR) \
		METAL_ECO_CHANGE=$(DROP_STOP_DIR)/change METAL_ECO_PHASE=edit) || status=$$?; test $$status -eq 2
	grep 'METAL ECO STOPPED: .*a cell would be added' $(DROP_STOP_DIR)/edit.log
	test ! -e $(DROP_STOP_DIR)/metal_eco_edit.def

# The touched nets and the register pins on them, timed on the final database in each mode.
drop-points: $(DROP_DIR)/6_final.odb
	$(call run_layout,metal_eco.tcl,$(DROP_DIR)/reports/metal_eco_func.txt,$(DROP_LAYOUT) METAL_ECO_PHASE=report METAL_ECO_MODE=func)
	$(call run_layout,metal_eco.tcl,$(DROP_DIR)/reports/metal_eco_shift.txt,$(DROP_LAYOUT) METAL_ECO_PHASE=report \
		METAL_ECO_MODE=shift SDC_FILE=$(SDC_SHIFT))
	grep -h 'worst setup' $(DROP_DIR)/reports/metal_eco_func.txt $(DROP_DIR)/reports/metal_eco_shift.txt

# VIEWS
# The LEF abstract stays release 1.2's file; the Liberty and SDC views are the release's own.
DROP_VIEW_DIR := $(DROP_DIR)/views
DROP_COMMITTED_VIEW_DIR := views/release-1.3

$(DROP_VIEW_DIR)/views.inputs: FORCE $(DROP_DIR)/6_final.odb $(DROP_DIR)/6_final.gds
	$(call view_inputs,$(DROP_DIR))

$(DROP_VIEW_DIR)/views.stamp: $(DROP_VIEW_DIR)/views.inputs
	$(call build_views,$(DROP_DIR),$(DROP_VIEW_DIR))

drop-views: $(DROP_VIEW_DIR)/views.stamp

update-drop-views: drop-views
	mkdir -p $(DROP_COMMITTED_VIEW_DIR)
	cd $(DROP_VIEW_DIR) && cp $(filter-out hkc.lef,$(COMMITTED_VIEWS)) $(CURDIR)/$(DROP_COMMITTED_VIEW_DIR)/
	cmp $(DROP_VIEW_DIR)/hkc.lef $(FAST_COMMITTED_VIEW_DIR)/hkc.lef

# OWN CHECKS
# Release 1.2's checks on the changed layout. Its cells are release 1.2's, so the placed-padding rule
# reads release 1.2's placement.
DROP_CHECK_SETTINGS := DESIGN=$(DROP_DESIGN) WORK=build/checks-drop CLK_PERIOD=$(FAST_PERIOD) VT_FLAVORS="L R SL" \
	PLACED_DEF=$(FAST_DIR)/3_place.def SKEW_OPTIONS="$(foreach clock,$(FAST_INSERTION),--insertion $(clock))"

drop-checks: $(DROP_DIR)/6_final.odb drop-views
	$(call run_own_checks,$(DROP_DIR),$(DROP_CHECK_SETTINGS))

# EQUIVALENCE
# The final netlist is proved equal to the patched RTL's synthesized netlist register by register, with the
# spare flop renamed in a copy after the register that it holds (the change file's pair line); sign-off's
# rtl check proves that netlist equal to the RTL. Release 1.2's layout has SLVT cells, so their views are
# read too. The proof must fail on a copy whose ID term reads the status select, naming core_rdata[5]; it
# ends there as undecided (exit 2) rather than different, since the unused spare flops pair with nothing.
drop-equivalence: EQ_DIR := $(abspath $(DROP_DIR))/equivalence
drop-equivalence: $(DROP_DIR)/6_final.odb $(DROP_DIR)/synth.v
	python3 flow/pair_registers.py $(DROP_CHANGE) $(DROP_DIR)/6_final.v $(DROP_DIR)/6_final_paired.v
	$(call run_netlist_equivalence,$(DROP_DIR)/6_final_paired.v,$(DROP_DIR)/synth.v,$(SCAN_EQ_LIBS))

DROP_EQ_BAD_DIR := build/drop-equivalence-check
drop-equivalence-check: EQ_DIR := $(abspath $(DROP_EQ_BAD_DIR))/work
drop-equivalence-check: $(DROP_DIR)/6_final.odb $(DROP_DIR)/synth.v
	rm -rf $(DROP_EQ_BAD_DIR) && mkdir -p $(DROP_EQ_BAD_DIR)
	python3 flow/pair_registers.py $(DROP_CHANGE) $(DROP_DIR)/6_final.v $(DROP_EQ_BAD_DIR)/paired.v
	sed 's/\.A2(eco_id_n)/.A2(eco_status_read_n)/' $(DROP_EQ_BAD_DIR)/paired.v > $(DROP_EQ_BAD_DIR)/wrong_select.v
	! cmp -s $(DROP_EQ_BAD_DIR)/paired.v $(DROP_EQ_BAD_DIR)/wrong_select.v
	status=0; $(MAKE) --no-print-directory drop-equivalence-wrong > $(DROP_EQ_BAD_DIR)/check.log 2>&1 || status=$$?; \
		tail -1 $(DROP_EQ_BAD_DIR)/check.log; test $$status -ne 0
	grep 'Verdict: .*u_regs.core_rdata\[5\].*differs' $(DROP_EQ_BAD_DIR)/work/eqcheck.log

drop-equivalence-wrong: EQ_DIR := $(abspath $(DROP_EQ_BAD_DIR))/work
drop-equivalence-wrong:
	$(call run_netlist_equivalence,$(DROP_EQ_BAD_DIR)/wrong_select.v,$(DROP_DIR)/synth.v,$(SCAN_EQ_LIBS))

# With scan_en held high, release 1.3's final netlist against release 1.2's, registers paired by
# instance name, the spare flop by its own: the splice into chain 0 is the expected difference, at the
# spare flop and at the flop after it.
DROP_SCAN_EXPECTED := spare_51_SDFHx1 u_egress.xfer_request[43]$$_DFF_P_

define run_drop_scan_equivalence
	python3 checks/scan_equivalence.py --reference $(FAST_DIR)/6_final.v --revised $(1) \
		$(foreach lib,$(SCAN_EQ_LIBS),--lib $(lib)) --hold scan_en=1 \
		$(foreach point,$(DROP_SCAN_EXPECTED),--expect-different '$(point)') --threads $(THREADS) --work $(2)
endef

drop-scan-equivalence: $(FAST_DIR)/6_final.odb $(DROP_DIR)/6_final.odb
	rm -rf $(DROP_DIR)/scan_equivalence
	$(call run_drop_scan_equivalence,$(DROP_DIR)/6_final.v,$(DROP_DIR)/scan_equivalence)

DROP_SCAN_LINK_DIR := build/drop-scan-link
drop-scan-equivalence-check: $(FAST_DIR)/6_final.odb $(DROP_DIR)/6_final.odb
	rm -rf $(DROP_SCAN_LINK_DIR) && mkdir -p $(DROP_SCAN_LINK_DIR)
	python3 tests/cases/scan_link_moved/move_link.py $(DROP_DIR)/6_final.v $(DROP_SCAN_LINK_DIR)/6_final.v \
		> $(DROP_SCAN_LINK_DIR)/moved_register.txt
	status=0; $(call run_drop_scan_equivalence,$(DROP_SCAN_LINK_DIR)/6_final.v,$(DROP_SCAN_LINK_DIR)/work) \
		> $(DROP_SCAN_LINK_DIR)/check.log || status=$$?; tail -1 $(DROP_SCAN_LINK_DIR)/check.log; test $$status -eq 1
	grep -qF "FAIL differing 1: register $$(cat $(DROP_SCAN_LINK_DIR)/moved_register.txt);" $(DROP_SCAN_LINK_DIR)/check.log

drop-reports: $(DROP_DIR)/6_final.odb
	CLK_PERIOD=$(FAST_PERIOD) OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) flow/report_paths.sh $(DROP_DIR) $(DROP_DIR)/reports
# MASKS OF THE RESPIN
# Release 1.2's GDS against release 1.3's, layer by layer. Only metal and via layers may change. The
# check must also fail, naming the cell's own layers, on release 1.2's GDS with one logic cell moved by a
# site. Each run takes about a minute and a half and 1 GB on four threads.
PYTHON_EXE ?= python3
GDS_XOR_DIR := build/gds-xor
GDS_XOR_MOVED := $(GDS_XOR_DIR)/moved_cell
GDS_XOR = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) checks/gds_xor.py --top hkc --threads 4

.PHONY: gds-xor gds-xor-check

gds-xor: $(FAST_DIR)/6_final.gds $(DROP_DIR)/6_final.gds
	mkdir -p $(GDS_XOR_DIR)
	status=0; \
	$(GDS_XOR) $(FAST_DIR)/6_final.gds $(DROP_DIR)/6_final.gds --report $(GDS_XOR_DIR)/report.txt \
		> $(GDS_XOR_DIR)/report.log 2>&1 || status=$$?; \
	grep -v ' same$$' $(GDS_XOR_DIR)/report.log; \
	exit $$status

gds-xor-check: $(FAST_DIR)/6_final.gds
	rm -rf $(GDS_XOR_MOVED)
	mkdir -p $(GDS_XOR_MOVED)
	$(PYTHON_EXE) tests/cases/gds_xor_moved_cell/move_cell.py $< $(GDS_XOR_MOVED)/moved.gds \
		| tee $(GDS_XOR_MOVED)/moved.txt
	status=0; \
	$(GDS_XOR) $< $(GDS_XOR_MOVED)/moved.gds --report $(GDS_XOR_MOVED)/report.txt \
		> $(GDS_XOR_MOVED)/report.log 2>&1 || status=$$?; \
	tail -1 $(GDS_XOR_MOVED)/report.log; \
	test $$status -eq 1 || { echo "the GDS XOR exited $$status on a moved cell, not 1" >&2; exit 1; }; \
	changed=$$(awk '$$NF == "changed" {print $$1}' $(GDS_XOR_MOVED)/report.txt); \
	test -n "$$changed" || { echo "the GDS XOR failed a moved cell but names no layer" >&2; exit 1; }; \
	for layer in $$changed; do \
		grep '^layers:' $(GDS_XOR_MOVED)/moved.txt | grep -qw -- "$$layer" \
			|| { echo "layer $$layer changed, but the moved cell has nothing on it" >&2; exit 1; }; \
	done
	grep -q '^GDS XOR FAIL: front-end layers changed: [A-Za-z]' $(GDS_XOR_MOVED)/report.txt
