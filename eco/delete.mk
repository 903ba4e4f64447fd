# RELEASE 1.1
# DELETE requests, made by a functional ECO on the routed database of release 1.0. The RTL, bench and
# reference-model changes are one patch, which is applied to a copy of rtl/ and tb/ in the ECO's folder.
ECO_DIR := build/hkc_delete
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/delete.patch
ECO_DESIGN := eco/hkc_delete.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SRC)/patch.stamp: FORCE
	$(call stamp,$(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v),)

eco-rtl: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_SRC)/patch.stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

$(ECO_DIR)/synth.stamp: FORCE $(ECO_SRC)/patched
	$(call stamp,$(ECO_RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT),$(DONT_USE_CELLS) $(SYNTH_LIBS))

eco-synth: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	$(call run_synthesis,$@,$(ECO_RTL_FILES),$(SDC_FUNC),$(ECO_DIR)/synth)

# THE ECO
# flow/eco.tcl changes release 1.0's routed database before fill into the new function, and release
# 1.0's final stage, unchanged, then fills the rows and takes the notch keep-outs out.
$(ECO_DIR)/eco.stamp: FORCE $(BUILD_DIR)/5_2_route.odb $(ECO_DIR)/synth.v
	$(call stamp,$(BUILD_DIR)/5_2_route.def $(ECO_DIR)/synth.v $(FLOW_COMMON) eco/delete.mk flow/eco.tcl flow/eco_patch.py,)

$(ECO_DIR)/5_2_route.odb: $(ECO_DIR)/eco.stamp
	$(call run_layout,eco.tcl,$(ECO_DIR)/5_eco.log,BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR)/5_2_route.odb \
		ECO_NETLIST=$(ECO_DIR)/synth.v ECO_LIBS="$(SYNTH_LIBS)")
	$(call check_layout_log,$(ECO_DIR)/5_eco.log)

$(ECO_DIR)/final.stamp: FORCE $(ECO_DIR)/5_2_route.odb
	$(call stamp,$(ECO_DIR)/5_2_route.def $(FLOW_COMMON) eco/delete.mk flow/final.tcl,)

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/final.stamp
	$(call run_layout,final.tcl,$(ECO_DIR)/6_final.log,BUILD_DIR=$(ECO_DIR))
	$(call check_layout_log,$(ECO_DIR)/6_final.log)
	$(call save_picture,$(ECO_DIR)/6_final.def,$(ECO_DIR)/final.png)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/gds_merge.py
	$(call run_gds_merge,$(ECO_DIR)/6_final.def,$@,$(ECO_DIR)/6_final_gds.log)

ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_COMMITTED_VIEW_DIR := views/release-1.1

$(ECO_VIEW_DIR)/views.inputs: FORCE $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds
	$(call view_inputs,$(ECO_DIR))

$(ECO_VIEW_DIR)/views.stamp: $(ECO_VIEW_DIR)/views.inputs
	$(call build_views,$(ECO_DIR),$(ECO_VIEW_DIR))

eco: $(ECO_DIR)/6_final.gds

# The ECO must stop on a patch that adds a register.
ECO_BAD_DIR := build/eco-register-check
eco-register-check: $(ECO_DIR)/5_2_route.odb
	rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_BAD_DIR)/
	patch -p1 -s -d $(ECO_BAD_DIR) < tests/cases/eco_register_check/add_register.patch
	$(call run_synthesis,$(ECO_BAD_DIR)/synth.v,$(patsubst $(ECO_SRC)/%,$(ECO_BAD_DIR)/%,$(ECO_RTL_FILES)),$(SDC_FUNC),$(ECO_BAD_DIR)/synth)
	status=0; python3 flow/eco_patch.py --old $(ECO_DIR)/eco_released.v --new $(ECO_BAD_DIR)/synth.v \
		$(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --hold scan_en=0 --tcl $(ECO_BAD_DIR)/patch.tcl \
		--report $(ECO_BAD_DIR)/report.txt || status=$$?; test $$status -eq 2
	grep 'ECO STOPPED: a register would be added or removed' $(ECO_BAD_DIR)/report.txt

# The final netlist of the ECO is proved equal to the patched RTL.
eco-equivalence: EQ_DIR := $(abspath $(ECO_DIR))/equivalence
eco-equivalence: $(ECO_DIR)/6_final.odb
	$(call run_equivalence,$(ECO_DIR)/6_final.v,$(ECO_RTL_FILES),$(ECO_DIR)/synth/stages)

eco-views: $(ECO_VIEW_DIR)/views.stamp

update-eco-views: eco-views
	mkdir -p $(ECO_COMMITTED_VIEW_DIR)
	cd $(ECO_VIEW_DIR) && cp $(COMMITTED_VIEWS) $(CURDIR)/$(ECO_COMMITTED_VIEW_DIR)/

eco-bench: $(ECO_SRC)/patched
	python3 tb/run_bench.py $(ECO_DESIGN) build/bench-delete

eco-bench-four-state: $(ECO_SRC)/patched
	sh tools/run_four_state.sh $(ECO_DESIGN) build/bench-delete-four-state

# SCAN-MODE EQUIVALENCE
# The ECO's proofs and the equivalence proof hold scan_en low, so the two releases' final netlists are
# also compared with scan_en held high, registers paired by instance name.
.PHONY: eco-scan-equivalence eco-scan-equivalence-check
SCAN_EQ_LIBS := $(SYNTH_LIBS) $(foreach lib,$(SYNTH_LIBS),$(if $(findstring _RVT_,$(lib)),$(subst _RVT_,_SLVT_,$(lib))))

# The DELETE decode reaches the key SRAMs' chip enables and the sketch SRAMs' read enables, which scan_en
# does not gate. These six macro pins therefore differ in shift too, and the check requires that they do.
SCAN_EQ_EXPECTED := u_keystore.u_key_ram0.u_macro/ce_in u_keystore.u_key_ram1.u_macro/ce_in \
	$(foreach row,0 1 2 3,u_sketch.u_row_ram$(row).u_macro/ren_in)

# $(1): revised netlist, $(2): work folder
define run_scan_equivalence
	python3 checks/scan_equivalence.py --reference $(BUILD_DIR)/6_final.v --revised $(1) \
		$(foreach lib,$(SCAN_EQ_LIBS),--lib $(lib)) --hold scan_en=1 \
		$(foreach point,$(SCAN_EQ_EXPECTED),--expect-different $(point)) --threads $(THREADS) --work $(2)
endef

eco-scan-equivalence: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	rm -rf $(ECO_DIR)/scan_equivalence
	$(call run_scan_equivalence,$(ECO_DIR)/6_final.v,$(ECO_DIR)/scan_equivalence)

# The check must fail, naming the register, on release 1.1's netlist with one scan chain link moved.
ECO_SCAN_LINK_DIR := build/eco-scan-link
eco-scan-equivalence-check: $(BUILD_DIR)/6_final.odb $(ECO_DIR)/6_final.odb
	rm -rf $(ECO_SCAN_LINK_DIR) && mkdir -p $(ECO_SCAN_LINK_DIR)
	python3 tests/cases/scan_link_moved/move_link.py $(ECO_DIR)/6_final.v $(ECO_SCAN_LINK_DIR)/6_final.v \
		> $(ECO_SCAN_LINK_DIR)/moved_register.txt
	status=0; $(call run_scan_equivalence,$(ECO_SCAN_LINK_DIR)/6_final.v,$(ECO_SCAN_LINK_DIR)/work) \
		> $(ECO_SCAN_LINK_DIR)/check.log || status=$$?; tail -1 $(ECO_SCAN_LINK_DIR)/check.log; test $$status -eq 1
	grep -qF "FAIL differing 1: register $$(cat $(ECO_SCAN_LINK_DIR)/moved_register.txt);" $(ECO_SCAN_LINK_DIR)/check.log
