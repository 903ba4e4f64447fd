# Tool names, their options and the recipes that call them. The root Makefile includes this file and
# uses only the variables and recipes below.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Versions go into every stage's input hash, so a new tool redoes the stages that it runs.
TOOL_VERSIONS := $(shell { $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; } 2>&1 | tr '\n' ' ')

# SYNTHESIS
# Slow-corner views, LVT first (it sets the units), then RVT, then the SRAMs.
SYNTH_VT := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SYNTH_SCRIPT := tools/synth.tcl

# $(1): netlist, $(2): RTL files, $(3): SDC, $(4): output folder
define run_synthesis
	mkdir -p $(4)
	SYNTH_TOP=hkc SYNTH_OUT=$(4) SYNTH_NETLIST=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	SYNTH_THREADS=$(THREADS) $(GATESYN) $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
		|| { tail -20 $(4)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|^cells|^registers|^worst|SDC-00' $(4)/synth.log || true
endef

# LAYOUT
# $(1): stage script under flow/, $(2): log file, $(3): further settings; the environment carries the
# stage's settings. The hooks give the flow the layout tool's own commands under names of the project's.
LAYOUT_HOOKS := tools/layout_hooks.tcl
define run_layout
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SDC_FILE=$(SDC_FUNC) \
	DIE_HEIGHT=$(DIE_HEIGHT) DONT_USE_CELLS="$(DONT_USE_CELLS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	$(LAYPNR) -exit flow/$(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# The same run with the tool's status left to the caller, for checks that a stage stops.
define try_layout
	PLATFORM_DIR=$(PLATFORM_DIR) BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) SDC_FILE=$(SDC_FUNC) \
	DIE_HEIGHT=$(DIE_HEIGHT) DONT_USE_CELLS="$(DONT_USE_CELLS)" LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	$(LAYPNR) -exit flow/$(1) > $(2) 2>&1
endef

# A layout run that read a constraint matching nothing, or left the supply open, fails here.
define check_layout_log
	tools/check_log.sh $(1)
endef

# Pictures come from OpenROAD's own viewer, which reads the DEF. $(3): um a pixel, 0.2 if not given
define save_picture
	rm -f $(2)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(1) PICTURE=$(abspath $(2)) PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_RESOLUTION=$(or $(3),0.2) \
	$(OPENROAD) -no_init -exit tools/save_picture.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	test -s $(2) || { tail -5 $(2).log; echo "no picture written" >&2; exit 1; }
endef

# GDS
# KLayout streams the DEF and merges the cells' layouts. $(1): DEF, $(2): GDS, $(3): log
KLAYOUT ?= klayout
define run_gds_merge
	rm -f $(2)
	$(KLAYOUT) -b -r flow/gds_merge.py -rd def_file=$(1) -rd gds_file=$(2) -rd platform_dir=$(PLATFORM_DIR) \
		> $(3) 2>&1 || { tail -20 $(3); exit 1; }
	test -s $(2) || { tail -5 $(3); echo "no GDS written" >&2; exit 1; }
	tail -1 $(3)
endef

# CHECKS
# $(1): placed DEF, $(2): report; the command's status is the check's.
run_floorplan_check = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -python -exit -no_init checks/floorplan_check.py $(1) > $(2) 2>&1

define run_early
	$(SIGNOFF) run signoff/hkc.toml --early $(1)
endef

# $(1): output folder, $(2): configuration (signoff/hkc.toml if not given). The whole run takes about
# 20 minutes and up to 36 GB.
define run_signoff
	$(SIGNOFF) run $(or $(2),signoff/hkc.toml) --out $(1) -j $(THREADS)
endef

# The project's own checks, where they exist; the simulator takes a file list and a top module.
# $(1): the layout's build folder, $(2): further settings of checks/run_all
define run_own_checks
	if [ -e checks/run_all ]; then \
		LAYOUT=$(1) THREADS=$(THREADS) OPENROAD=$(OPENROAD) SIMULATE=$(abspath tools/simulate.sh) $(2) checks/run_all; \
	fi
endef

# EQUIVALENCE
# $(1): netlist, $(2): RTL files, $(3): the synthesis stages, which guide the search, $(4): the
# libraries of the netlist's cells, if they are more than synthesis's.
# The proof runs in a real folder with its inputs one folder below. Scan outputs leave both designs and
# scan_en is held low; with two clocks the pulse rule is off, so glitches and crossings go unchecked.
EQCHECK_WALL_S ?= 1800
define run_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top hkc $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(2) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/strip_scan_out.py $(1) $(EQ_DIR)/in/net.v
	cp -r $(3) $(EQ_DIR)/in/stages
	tools/eqcheck_job.sh $(EQ_DIR) "$(if $(4),$(4),$(SYNTH_LIBS))" $(EQCHECK_WALL_S) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
endef

# $(1): netlist, $(2): the synthesized netlist that it must equal, $(3): libraries. Registers pair by name,
# one to one; scan outputs leave both and scan_en is held low.
define run_netlist_equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 tools/strip_scan_out.py $(2) $(EQ_DIR)/in/ref.v
	python3 tools/strip_scan_out.py $(1) $(EQ_DIR)/in/net.v
	tools/eqcheck_job.sh $(EQ_DIR) "$(3)" $(EQCHECK_WALL_S) netlists > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status
endef
