# ============================================================================
# Makefile
# Synthesis and layout of tof_depth to GDS
# ============================================================================

include tools/tools.mk

TOP         := tof_depth
BUILD       := build/flow
RTL         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_SDC    := constraints/tof_depth_flow.sdc

SYNTH_DIR   := $(BUILD)/synth
NETLIST     := $(SYNTH_DIR)/$(TOP).v
LAYOUT_HOME := $(BUILD)/orfs
RESULTS     := $(LAYOUT_HOME)/results/asap7/$(TOP)/base
REPORTS     := $(LAYOUT_HOME)/reports/asap7/$(TOP)/base
STAMPS      := $(BUILD)/stamps

FLOORPLAN_SCRIPTS := flow/config.mk flow/dont_use.tcl flow/floorplan.tcl flow/scan_insert.tcl flow/taps.tcl flow/power_grid.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/check_place.tcl

FLOORPLAN_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 2_floorplan
PLACE_STAGES     := 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
                    3_6_place_repair_timing 3_place

.PHONY: synth floorplan place eqcheck early check-floorplan check-floorplan-bad picture FORCE

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs' content and of the settings, and is
# rewritten only when that hash changes. Each stage depends on its stamp, so
# it is redone on a change of content and never on a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Writes a DEF beside each database of the stages named
define write_defs
	@for stage in $(1); do \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=def_$$stage \
	        ODB_FILE=$(abspath $(RESULTS))/$$stage.odb DEF_FILE=$(abspath $(RESULTS))/$$stage.def > /dev/null || exit 1; \
	done
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(TOP) $(RTL))

$(NETLIST): $(STAMPS)/synth
	@rm -rf $(SYNTH_DIR)/stages
	@mkdir -p $(SYNTH_DIR)/stages
	@echo "synthesis: $(TOP) from $(words $(RTL)) files"
	@$(call SYNTHESIZE,$(TOP),$(RTL),$(FLOW_SDC),$(NETLIST).new,$(SYNTH_DIR),$(SYNTH_DIR)/stages) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@mv $(NETLIST).new $@
	@grep -h "^SLVT share" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Floorplan: outline, pins, SRAM row, scan flops, taps and power grid
# ----------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.def

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS) tools/tools.mk,$(LAYOUT_THREADS))

$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan
	@rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(LAYOUT_FLOW) do-yosys do-1_synth do-floorplan
	$(call write_defs,$(FLOORPLAN_STAGES))

# ----------------------------------------------------------------------------
# Placement through global placement, repair and legalization
# ----------------------------------------------------------------------------

place: $(RESULTS)/3_place.def

$(STAMPS)/place: $(RESULTS)/2_floorplan.def FORCE
	$(call stamp,$(STAMPS)/floorplan $(PLACE_SCRIPTS) $(CONSTRAINTS),)

# The stock placement repairs slew and load alone. Its own timing repair
# follows, and its result becomes the placed database that later stages read.
$(RESULTS)/3_place.def: $(STAMPS)/place
	@rm -f $(RESULTS)/3_*
	$(LAYOUT_FLOW) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_check_place
	@$(LAYOUT_FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=verilog_3_place \
	    ODB_FILE=$(abspath $(RESULTS))/3_place.odb VERILOG_FILE=$(abspath $(RESULTS))/3_place.v > /dev/null
	$(call write_defs,$(PLACE_STAGES))
	@cat $(REPORTS)/3_figures.txt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist to the RTL
# ----------------------------------------------------------------------------

eqcheck: $(RESULTS)/3_place.def
	$(call PROVE_EQUAL,$(TOP),$(RESULTS)/3_place.v,$(SYNTH_DIR)/stages,$(BUILD)/eqcheck,$(RTL))

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def --out build/signoff-flow-early -j 4

FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def flow/config.mk $(FLOORPLAN_LEFS)

# The bad case has pins south and east, SRAMs out of order and turned the
# wrong way, mixed chains and signals allowed on M9. The check must fail it.
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py tests/cases/floorplan_bad/placed.def \
	        tests/cases/floorplan_bad/config.mk $(FLOORPLAN_LEFS); then \
	    echo "check-floorplan-bad: the bad case passed the check"; exit 1; \
	else \
	    echo "check-floorplan-bad: the check failed the bad case, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

picture: $(BUILD)/$(TOP)_placed.png

$(BUILD)/$(TOP)_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RESULTS)/3_place.def PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# The README's picture, made from the placed layout's picture by this target
doc/layout_placed.png: $(BUILD)/$(TOP)_placed.png
	convert $< -resize 900x -colors 64 -strip $@

# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------

CTS_SCRIPTS   := flow/clock_prepare.tcl flow/clock_finish.tcl flow/stage_figures.tcl
ROUTE_SCRIPTS := flow/global_route.tcl flow/fill.tcl flow/stage_figures.tcl
FINAL_DIR     := $(BUILD)/final
ROUTE_DRC     := $(abspath $(REPORTS))/5_route_drc.rpt
CONGESTION    := $(abspath $(REPORTS))/congestion_post_recover_power.rpt

# Figures of a stage: name, database, SDC, wires (placement, global or extracted)
define stage_figures
	@$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/stage_figures.tcl) RUN_LOG_NAME_STEM=figures_$(1) \
	    FIGURES_STAGE=$(1) FIGURES_ODB=$(2) FIGURES_SDC=$(3) FIGURES_WIRES=$(4) \
	    FIGURES_DRC=$(ROUTE_DRC) FIGURES_CONGESTION=$(CONGESTION) > /dev/null
	@cat $(REPORTS)/$(1)_figures.txt
endef

.PHONY: cts route final picture-routed

cts: $(RESULTS)/4_cts.def

$(STAMPS)/cts: $(RESULTS)/3_place.def FORCE
	$(call stamp,$(STAMPS)/place $(CTS_SCRIPTS),)

# The tree step repairs timing in its own hook, after the SRAM clocks are
# hung on the tree and the port budgets are read again.
$(RESULTS)/4_cts.def: $(STAMPS)/cts
	@rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(ROUTE_DRC) $(REPORTS)/congestion*
	$(LAYOUT_FLOW) do-cts
	$(call write_defs,4_cts)
	$(call stage_figures,4_cts,4_cts.odb,4_cts.sdc,placement)

route: $(RESULTS)/5_route.def

$(STAMPS)/route: $(RESULTS)/4_cts.def FORCE
	$(call stamp,$(STAMPS)/cts $(ROUTE_SCRIPTS),)

$(RESULTS)/5_route.def: $(STAMPS)/route
	@rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(ROUTE_DRC) $(REPORTS)/congestion*
	$(LAYOUT_FLOW) do-route
	$(call write_defs,5_1_grt 5_route)
	$(call stage_figures,5_1_grt,5_1_grt.odb,5_1_grt.sdc,global)

final: $(FINAL_DIR)/$(TOP).def

$(STAMPS)/final: $(RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/route,)

# The final DEF and GDS are the ones that sign-off reads.
$(FINAL_DIR)/$(TOP).def: $(STAMPS)/final
	@rm -f $(RESULTS)/6_* $(FINAL_DIR)/$(TOP).*
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT_FLOW) do-finish do-gds
	$(call stage_figures,6_final,6_final.odb,6_final.sdc,extracted)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.def $@

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def

picture-routed: $(BUILD)/$(TOP)_routed.png

$(BUILD)/$(TOP)_routed.png: $(FINAL_DIR)/$(TOP).def flow/picture_routed.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(FINAL_DIR)/$(TOP).def PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1

# ----------------------------------------------------------------------------
# Bench, regression and model tests
# ----------------------------------------------------------------------------

include tools/sim.mk

.PHONY: sim regression test-model bench ci

sim: sim-all

# 480-row scenes that are too long for the bench's twelve runs
REGRESSION_CASES := tall sparse lane_wrap

regression: $(SIM_VERILATOR)
	@for name in $(REGRESSION_CASES); do \
	    python3 model/make_cases.py --only $$name > build/cases_$$name.log 2>&1 || { cat build/cases_$$name.log; exit 1; }; \
	    $(MAKE) --no-print-directory sim-case SIM_CASE=$$name SIM_CASE_DIR=build/cases || exit 1; \
	done

test-model:
	python3 -m pytest -q -p no:cacheprovider model

# The sign-off command's function checks on the RTL and bench
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff-ci -j 8

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	@bash scripts/ci.sh
