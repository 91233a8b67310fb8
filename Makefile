# ============================================================================
# Makefile
# Synthesis and layout of tof_depth to GDS
# ============================================================================

include tools/tools.mk
include tools/variant.mk

TOP         := tof_depth

# Speed grades. Each grade's core clock period stands in one place,
# constraints/grade_G.sdc, which the constraints, the flow, the bench and the
# views read. The layout is closed at GRADE_LAYOUT and signed off at both.
GRADES       := 1066 1200
GRADE_LAYOUT := 1200
GRADE        ?= $(GRADE_LAYOUT)
grade_period_ns = $(shell awk '/^set core_period / { print $$3 / 1000 }' constraints/grade_$(1).sdc)
GRADE_PERIOD_NS := $(call grade_period_ns,$(GRADE))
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

.PHONY: synth floorplan place equivalence equivalence-bad early check-floorplan check-floorplan-bad picture FORCE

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

equivalence: $(RESULTS)/3_place.def
	$(call PROVE_EQUAL,$(TOP),$(RESULTS)/3_place.v,$(SYNTH_DIR)/stages,$(BUILD)/equivalence,$(RTL))

# The sorter reads its position table past the end again. The proof must
# stop on that read before it compares anything, so no netlist is needed.
PROVE_BAD         := $(BUILD)/equivalence_bad
PROVE_BAD_SORTER  := $(PROVE_BAD)/spot_tracker_sorter.sv
PROVE_BAD_SOURCES := $(subst rtl/spot_tracker_sorter.sv,$(PROVE_BAD_SORTER),$(RTL))

equivalence-bad:
	@mkdir -p $(PROVE_BAD)
	@patch -s -o - rtl/spot_tracker_sorter.sv tests/cases/equivalence_bad/sorter_table.patch > $(PROVE_BAD_SORTER)
	@if $(call PROVE_EQUAL,$(TOP),$(RESULTS)/3_place.v,$(SYNTH_DIR)/stages,$(PROVE_BAD)/work,$(PROVE_BAD_SOURCES)) \
	        > $(PROVE_BAD)/prove.log 2>&1; then \
	    echo "equivalence-bad: the bad case passed the check"; exit 1; \
	elif ! grep -q 'read past the end of table_index' $(PROVE_BAD)/prove.log; then \
	    tail -n 20 $(PROVE_BAD)/prove.log; \
	    echo "equivalence-bad: the check failed, but not on the fault of the bad case"; exit 1; \
	else \
	    echo "equivalence-bad: the check failed the bad case, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

early: $(RESULTS)/3_place.def
	signoff run signoff/$(TOP)_1200.toml --early $(RESULTS)/3_place.def --out build/signoff-flow-early -j 4

FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_LEFS      := $(FLOORPLAN_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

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


# ----------------------------------------------------------------------------
# Clock tree, routing and final database
# ----------------------------------------------------------------------------

CTS_SCRIPTS   := flow/clock_tree.mk flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_reorder.tcl flow/stage_figures.tcl
ROUTE_SCRIPTS := flow/global_route.tcl flow/fill.tcl flow/stage_figures.tcl
ECO_SCRIPTS   := flow/eco.tcl flow/global_route.tcl flow/fill.tcl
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

.PHONY: cts route eco final picture-routed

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

eco: $(RESULTS)/5_4_eco.odb

$(STAMPS)/eco: $(RESULTS)/5_route.def FORCE
	$(call stamp,$(STAMPS)/route $(ECO_SCRIPTS),)

# The final step reads 5_route.odb, so the repaired database takes that name.
# The router's own result stays as 5_3_fillcell.odb, which the repair reads.
$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco
	@rm -f $(RESULTS)/5_4_* $(RESULTS)/6_* $(REPORTS)/5_4_*
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=$(abspath $(RESULTS))/5_4_eco.odb ECO_ROUTE_DRC=$(ROUTE_DRC) > /dev/null
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(call write_defs,5_route)
	@cat $(REPORTS)/5_4_eco_figures.txt

final: $(FINAL_DIR)/$(TOP).def

$(STAMPS)/final: $(RESULTS)/5_4_eco.odb FORCE
	$(call stamp,$(STAMPS)/eco,)

# The final DEF and GDS are the ones that sign-off reads.
$(FINAL_DIR)/$(TOP).def: $(STAMPS)/final
	@rm -f $(RESULTS)/6_* $(FINAL_DIR)/$(TOP).*
	@mkdir -p $(FINAL_DIR)
	$(LAYOUT_FLOW) do-finish do-gds
	$(call stage_figures,6_final,6_final.odb,6_final.sdc,extracted)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	cp $(RESULTS)/6_final.def $@

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def

# ----------------------------------------------------------------------------
# Power and area recovery on the routed layout
# ----------------------------------------------------------------------------

# The recovery works on the routed database in a work folder of its own, so
# that the routed layout stays as it is. Its stage writes the database that
# the stock final step reads, which then writes the final netlist, DEF,
# parasitics and GDS. The hand-off and sign-off take this layout.
RECOVERY          := build/recovery
RECOVERY_HOME     := $(RECOVERY)/orfs
RECOVERY_RESULTS  := $(RECOVERY_HOME)/results/asap7/$(TOP)/base
RECOVERY_REPORTS  := $(RECOVERY_HOME)/reports/asap7/$(TOP)/base
RECOVERY_FINAL    := $(RECOVERY)/final
RECOVERY_CONFIG   := flow/recovery.mk
RECOVERY_SCRIPTS  := flow/recover.tcl flow/global_route.tcl flow/fill.tcl flow/stage_figures.tcl \
                     $(RECOVERY_CONFIG) flow/config.mk tools/variant.mk
RECOVERY_FLOW      = $(call LAYOUT_FLOW_WITH,$(RECOVERY_CONFIG),$(RECOVERY_HOME))

# Margins of the recovery, in ps: the setup slack that a cell moved to a
# higher threshold voltage must leave, the setup slack below which an end is
# repaired, the hold slack that every end keeps, and what a removed hold
# buffer must leave on top of that for the wire of the rejoined net. On the
# first recovered layout sign-off read setup 4.4 ps better and hold 1.6 ps
# worse than the router's timing (record 016), so the repair aims at 20 ps
# of setup and 7 ps of hold for sign-off's 20 and 5.
RECOVERY_SETUP_MARGIN := 24
RECOVERY_SETUP_REPAIR := 20
RECOVERY_HOLD_MARGIN  := 7
RECOVERY_HOLD_GUARD   := 1
RECOVERY_SETTINGS     := $(RECOVERY_SETUP_MARGIN) $(RECOVERY_SETUP_REPAIR) $(RECOVERY_HOLD_MARGIN) \
                         $(RECOVERY_HOLD_GUARD) $(LAYOUT_THREADS)

.PHONY: recovery

recovery: $(RECOVERY_FINAL)/$(TOP).def

$(STAMPS)/recovery: $(FINAL_DIR)/$(TOP).def FORCE
	$(call stamp,$(STAMPS)/final $(RECOVERY_SCRIPTS) $(CONSTRAINTS) signoff/grade_$(GRADE_LAYOUT).toml,$(RECOVERY_SETTINGS))

$(RECOVERY_RESULTS)/6_0_recover.odb: $(STAMPS)/recovery
	@rm -rf $(RECOVERY_HOME) $(RECOVERY_FINAL)
	@mkdir -p $(RECOVERY_RESULTS) $(RECOVERY_REPORTS)
	cp $(RESULTS)/6_final.sdc $(RECOVERY_RESULTS)/6_1_fill.sdc
	RECOVER_START=$(abspath $(RESULTS))/6_final.odb RECOVER_SPEF=$(abspath $(RESULTS))/6_final.spef \
	RECOVER_MODES="func shift" RECOVER_SDC_func="$(call grade_mode_sdc,$(GRADE_LAYOUT),func)" \
	RECOVER_SDC_shift="$(call grade_mode_sdc,$(GRADE_LAYOUT),shift)" \
	RECOVER_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) RECOVER_SETUP_REPAIR=$(RECOVERY_SETUP_REPAIR) \
	RECOVER_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) RECOVER_HOLD_GUARD=$(RECOVERY_HOLD_GUARD) \
	RECOVER_STAGE=6_0_recover RECOVER_OUTPUT=$(abspath $(RECOVERY_RESULTS))/6_0_recover.odb \
	    $(RECOVERY_FLOW) run RUN_SCRIPT=$(abspath flow/recover.tcl) RUN_LOG_NAME_STEM=6_0_recover > /dev/null
	@cat $(RECOVERY_REPORTS)/6_0_recover_figures.txt

# Slew limits on the recovered layout, by threshold voltage alone (see the
# script): 3% of the limit of 320 ps is kept free, since sign-off read slew
# 7 ps higher than the router's extraction on the first layout with a miss.
SLEW_SETTINGS := 3 $(RECOVERY_HOLD_MARGIN) 320 $(LAYOUT_THREADS)

$(STAMPS)/slew: $(RECOVERY_RESULTS)/6_0_recover.odb FORCE
	$(call stamp,$(STAMPS)/recovery flow/slew_repair.tcl,$(SLEW_SETTINGS))

$(RECOVERY_RESULTS)/6_1_fill.odb: $(STAMPS)/slew
	@rm -f $@ $(RECOVERY_RESULTS)/6_final.* $(RECOVERY_FINAL)/$(TOP).*
	SLEW_START=$(abspath $(RECOVERY_RESULTS))/6_0_recover.odb SLEW_OUTPUT=$(abspath $@) SLEW_MODES="func shift" \
	SLEW_SDC_func="$(call grade_mode_sdc,$(GRADE_LAYOUT),func)" SLEW_SDC_shift="$(call grade_mode_sdc,$(GRADE_LAYOUT),shift)" \
	SLEW_MARGIN=$(word 1,$(SLEW_SETTINGS)) SLEW_HOLD=$(word 2,$(SLEW_SETTINGS)) SLEW_LIMIT=$(word 3,$(SLEW_SETTINGS)) \
	    $(RECOVERY_FLOW) run RUN_SCRIPT=$(abspath flow/slew_repair.tcl) RUN_LOG_NAME_STEM=6_0_slew > /dev/null
	@cat $(RECOVERY_REPORTS)/6_0_slew_figures.txt

# The stock final step on the recovered database, and the layout's figures
$(RECOVERY_FINAL)/$(TOP).def: $(RECOVERY_RESULTS)/6_1_fill.odb
	@rm -f $(RECOVERY_RESULTS)/6_final.* $(RECOVERY_FINAL)/$(TOP).*
	@mkdir -p $(RECOVERY_FINAL)
	$(RECOVERY_FLOW) do-6_report do-gds
	cp $(RECOVERY_RESULTS)/6_1_fill.sdc $(RECOVERY_RESULTS)/6_final.sdc
	@$(RECOVERY_FLOW) run RUN_SCRIPT=$(abspath flow/stage_figures.tcl) RUN_LOG_NAME_STEM=figures_6_final \
	    FIGURES_STAGE=6_final FIGURES_ODB=6_final.odb FIGURES_SDC=6_final.sdc FIGURES_WIRES=extracted \
	    FIGURES_DRC=$(abspath $(RECOVERY_REPORTS))/6_0_recover_drc.rpt FIGURES_CONGESTION= > /dev/null
	@cat $(RECOVERY_REPORTS)/6_final_figures.txt
	cp $(RECOVERY_RESULTS)/6_final.gds $(RECOVERY_FINAL)/$(TOP).gds
	cp $(RECOVERY_RESULTS)/6_final.def $@

$(RECOVERY_FINAL)/$(TOP).gds: $(RECOVERY_FINAL)/$(TOP).def

# ----------------------------------------------------------------------------
# Stage timing beside sign-off's
# ----------------------------------------------------------------------------

# Each stage's database timed with its own wires under sign-off's modes of
# the layout's grade, beside the flow's figures under its own constraints,
# and sign-off's slack check on the routed layouts before and after the
# recovery. The table goes to build/flow/stage_timing.txt.
STAGE_TIMING      := $(BUILD)/stage_timing
STAGE_TIMING_RUNS := 3_place:3_place.odb:placement:0:$(RESULTS) 4_cts:4_cts.odb:placement:1:$(RESULTS) \
                     5_1_grt:5_1_grt.odb:global:1:$(RESULTS) 6_final:6_final.odb:extracted:1:$(RESULTS) \
                     recovery:6_final.odb:extracted:1:$(RECOVERY_RESULTS)

.PHONY: stage-timing

stage-timing: $(RECOVERY_FINAL)/$(TOP).def
	@rm -rf $(STAGE_TIMING) && mkdir -p $(STAGE_TIMING)
	@for run in $(STAGE_TIMING_RUNS); do \
	    set -- $$(echo $$run | tr : ' '); stage=$$1; odb=$$2; wires=$$3; propagated=$$4; results=$$5; \
	    for mode in func shift; do \
	        work=$(abspath $(STAGE_TIMING))/$$stage/$$mode; mkdir -p $$work; \
	        sdc="$(call grade_mode_sdc,$(GRADE_LAYOUT),func)"; \
	        [ $$mode = shift ] && sdc="$(call grade_mode_sdc,$(GRADE_LAYOUT),shift)"; \
	        if [ $$stage = recovery ]; then flow='$(RECOVERY_FLOW)'; else flow='$(LAYOUT_FLOW)'; fi; \
	        $$flow run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) RUN_LOG_NAME_STEM=mode_timing_$${stage}_$$mode \
	            RESULTS_DIR=$(abspath $$results) MODE_ODB=$$odb MODE_SDC="$$sdc" MODE_WIRES=$$wires \
	            MODE_PROPAGATED=$$propagated MODE_SPEF=$(abspath $$results)/6_final.spef MODE_WORK=$$work \
	            MODE_OUTPUT=$$work/slack.txt > $$work/session.log 2>&1 || { tail -n 20 $$work/session.log; exit 1; }; \
	    done; \
	done
	@for layout in flow/final recovery/final; do \
	    signoff run signoff/$(TOP)_$(GRADE_LAYOUT).toml --only slack -D layout=build/$$layout \
	        --out $(STAGE_TIMING)/signoff_$$(dirname $$layout) -j 4 > $(STAGE_TIMING)/signoff_$$(dirname $$layout).log 2>&1; \
	done; true
	@python3 scripts/stage_timing.py --stages $(foreach run,$(STAGE_TIMING_RUNS),$(word 1,$(subst :, ,$(run))):$(word 5,$(subst :, ,$(run)))) \
	    --work $(STAGE_TIMING) --output $(BUILD)/stage_timing.txt
	@cat $(BUILD)/stage_timing.txt

# Setup endpoints under 60 ps by unit and endpoint class, before the
# placement's timing repair, after it and after the clock tree, for the
# trial table of the run record. The table goes to build/flow/endpoint_table.txt.
TABLE_RUNS  := 3_5_place_dp:0 3_place:0 4_cts:1
TABLE_LIMIT := 60

.PHONY: endpoint-table

endpoint-table: $(RESULTS)/4_cts.def
	@mkdir -p $(STAGE_TIMING)
	@for run in $(TABLE_RUNS); do \
	    stage=$${run%:*}; propagated=$${run#*:}; \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(abspath flow/endpoint_table.tcl) RUN_LOG_NAME_STEM=endpoint_table_$$stage \
	        TABLE_ODB=$$stage.odb TABLE_SDC=$$( [ $$stage = 4_cts ] && echo 4_cts.sdc || echo 3_place.sdc ) \
	        TABLE_WIRES=placement TABLE_PROPAGATED=$$propagated TABLE_SLACK_PS=$(TABLE_LIMIT) \
	        TABLE_OUTPUT=$(abspath $(STAGE_TIMING))/endpoints_$$stage.tsv > $(STAGE_TIMING)/endpoints_$$stage.log 2>&1 \
	        || { tail -n 20 $(STAGE_TIMING)/endpoints_$$stage.log; exit 1; }; \
	done
	@python3 scripts/endpoint_table.py --goal 17 --limit $(TABLE_LIMIT) --output $(BUILD)/endpoint_table.txt \
	    $(foreach run,$(TABLE_RUNS),$(word 1,$(subst :, ,$(run)))=$(STAGE_TIMING)/endpoints_$(word 1,$(subst :, ,$(run))).tsv)
	@cat $(BUILD)/endpoint_table.txt

# Buffers of the core clock's trunk above the clock gates in the recovered
# layout, which toggle whatever the load. The count goes to
# build/flow/clock_trunk.txt.
.PHONY: clock-trunk

clock-trunk: $(RECOVERY_FINAL)/$(TOP).def
	@mkdir -p $(STAGE_TIMING)
	PLATFORM_DIR=$(PLATFORM_DIR) TRUNK_DEF=$(RECOVERY_FINAL)/$(TOP).def TRUNK_REPORT=$(BUILD)/clock_trunk.txt \
	    openroad -no_init -no_splash -threads 1 -exit flow/clock_trunk.tcl > $(STAGE_TIMING)/clock_trunk.log 2>&1 \
	    || { tail -n 20 $(STAGE_TIMING)/clock_trunk.log; exit 1; }
	@cat $(BUILD)/clock_trunk.txt

# Routing congestion of the global-route stage's placement by region, from
# the open router's own global route with the flow's layers and adjustment,
# beside the flow's tightest area. The table goes to build/flow/congestion.txt.
.PHONY: congestion-map

congestion-map: $(RESULTS)/5_route.def
	@mkdir -p $(STAGE_TIMING)
	PLATFORM_DIR=$(PLATFORM_DIR) CONGESTION_DEF=$(RESULTS)/5_1_grt.def CONGESTION_CSV=$(STAGE_TIMING)/congestion.csv \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -gui -threads 4 flow/congestion_map.tcl > $(STAGE_TIMING)/congestion.log 2>&1 \
	    || { tail -n 20 $(STAGE_TIMING)/congestion.log; exit 1; }
	@python3 scripts/congestion_table.py $(STAGE_TIMING)/congestion.csv --output $(BUILD)/congestion.txt

# Clock arrival spread at the core flops of the recovered layout at SS, with
# and without the derates
.PHONY: clock-skew

clock-skew: $(RECOVERY_FINAL)/$(TOP).def
	@mkdir -p $(STAGE_TIMING)
	CLOCKS_LIBERTY="$(call corner_liberty,SS)" CLOCKS_ODB=$(RECOVERY_RESULTS)/6_final.odb \
	    CLOCKS_SPEF=$(RECOVERY_RESULTS)/6_final.spef CLOCKS_SDC="$(call grade_mode_sdc,$(GRADE_LAYOUT),func)" \
	    CLOCKS_REPORT=$(BUILD)/clock_skew.txt $(call LAYOUT_SESSION,flow/clock_skew.tcl,$(STAGE_TIMING)/clock_skew.log)
	@cat $(BUILD)/clock_skew.txt

# ----------------------------------------------------------------------------
# Pictures of the released layout
# ----------------------------------------------------------------------------

.PHONY: picture-units

picture-routed: $(BUILD)/$(TOP)_routed.png

# The README's picture, made from the recovered layout's picture by this target
doc/layout.png: $(BUILD)/$(TOP)_routed.png
	convert $< -resize 900x -colors 64 -strip $@

$(BUILD)/$(TOP)_routed.png: $(RECOVERY_FINAL)/$(TOP).def flow/picture_routed.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(RECOVERY_FINAL)/$(TOP).def PICTURE_PNG=$@ \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_routed.tcl > $(BUILD)/picture_routed.log 2>&1

# Registers of the placed layout by unit, with the row queue apart
UNITS_PICTURE ?= runs/018_units_placed.png

picture-units: $(UNITS_PICTURE)

$(UNITS_PICTURE): $(RESULTS)/3_place.def scripts/unit_map.py
	python3 scripts/unit_map.py $(RESULTS)/3_place.def $(PLATFORM_DIR)/lef/fakeram_256x64.lef $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS       := build/views
VIEWS_WORK  := $(VIEWS)/work
VIEWS_FROM  ?= $(RECOVERY_RESULTS)
VIEWS_ODB   := $(VIEWS_FROM)/6_final.odb
VIEWS_SPEF  := $(VIEWS_FROM)/6_final.spef
# Constraints of each grade's functional mode (the 1066.67 MHz grade's under
# the block's name alone) and of scan shift, which is the same in both
VIEWS_SDCS  := $(TOP)_func.sdc $(TOP)_1200_func.sdc $(TOP)_shift.sdc
VIEWS_SDC_func      = $(call grade_mode_sdc,1066,func)
VIEWS_SDC_1200_func = $(call grade_mode_sdc,1200,func)
VIEWS_SDC_shift     = $(call grade_mode_sdc,1200,shift)
# Power figures at each grade's clock, named as the constraints
VIEWS_POWER := $(TOP)_power.rpt $(TOP)_1200_power.rpt
VIEWS_KEPT  := $(addprefix $(TOP),.lef _slow.lib _fast.lib) $(VIEWS_SDCS)
VIEWS_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .def .v .spef) $(addprefix $(VIEWS)/,$(VIEWS_KEPT))

# Liberty of one corner (SS or FF): the three Vt flavors and the SRAM
corner_liberty = $(foreach vt,LVT SLVT RVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
    SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
CORNER_slow := SS
CORNER_fast := FF

# Constraint files of a mode of a grade, in the order that sign-off reads
# them; mode_sdc takes the mode, at GRADE
grade_mode_sdc = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open("signoff/grade_$(1).toml", "rb"))["mode"]; \
    print(" ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1])))' $(2))
mode_sdc = $(call grade_mode_sdc,$(GRADE),$(1))

.PHONY: views views-commit power-handoff check-views check-views-bad

views: $(VIEWS_FILES) $(addprefix $(VIEWS)/,$(VIEWS_POWER))

# The abstract, the models, the constraints and the power report are also kept in views/, where
# the sign-off run compares them with the ones just built. This target renews
# them from the current layout, for a commit with that layout's record.
views-commit: $(addprefix $(VIEWS)/,$(VIEWS_KEPT) $(VIEWS_POWER))
	@mkdir -p views
	cp $^ views/

# The final steps write these beside their databases. VIEWS_FROM can name
# another folder that holds a routed database under the same names.
$(addprefix $(RESULTS)/6_final,.odb .spef .v .def .gds): $(FINAL_DIR)/$(TOP).def
$(addprefix $(RECOVERY_RESULTS)/6_final,.odb .spef .v .def .gds): $(RECOVERY_FINAL)/$(TOP).def

$(addprefix $(VIEWS)/$(TOP),.gds .def .v .spef): $(VIEWS)/$(TOP).%: $(VIEWS_FROM)/6_final.%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).lef: $(VIEWS_ODB) flow/views_abstract.tcl flow/views_header.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(call LAYOUT_SESSION,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log)

# Each mode's constraints are written out on the routed block at the slow
# corner, with the port budgets' reference register resolved.
$(VIEWS)/$(TOP)_%.sdc: $(VIEWS_ODB) $(VIEWS_SPEF) $(CONSTRAINTS) $(wildcard signoff/grade_*.toml) flow/views_constraints.tcl \
                       flow/views_header.tcl
	@mkdir -p $(VIEWS_WORK)
	VIEWS_LIBERTY="$(call corner_liberty,SS)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    VIEWS_SDC="$(VIEWS_SDC_$*)" VIEWS_OUTPUT=$@ \
	    $(call LAYOUT_SESSION,flow/views_constraints.tcl,$(VIEWS_WORK)/constraints_$*.log)

# The timing models take the flow's constraints, with scan enable free so
# that the scan ports keep their arcs, and without the input drivers, whose
# delay would be counted into every arc. The flow's multicycle and maximum
# delay on scan enable go too: a model holds no timing exception, so the
# block's arcs from scan enable are compared as the model writes them, and
# the top applies its own test constraints.
$(VIEWS_WORK)/model.sdc: $(CONSTRAINTS)
	@mkdir -p $(VIEWS_WORK)
	awk '/^source constraints\// { while ((getline line < $$2) > 0) print line; next } { print }' $(FLOW_SDC) \
	    | grep -v '^set_driving_cell' | grep -v -E '^set_(multicycle_path|max_delay) .*-from \[get_ports scan_en\]' > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/model.sdc flow/views_liberty.tcl flow/views_header.tcl
	VIEWS_LIBERTY="$(call corner_liberty,$(CORNER_$*))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_LIBRARY=$(TOP)_$* VIEWS_OUTPUT=$@ \
	    $(call LAYOUT_SESSION,flow/views_liberty.tcl,$(VIEWS_WORK)/liberty_$*.log)

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

VIEWS_SLOW   ?= $(VIEWS)/$(TOP)_slow.lib
VIEWS_FAST   ?= $(VIEWS)/$(TOP)_fast.lib
VIEWS_REPORT ?= $(VIEWS_WORK)/check
VIEWS_ARCS   := $(VIEWS_WORK)/arcs_slow.txt $(VIEWS_WORK)/arcs_fast.txt

# Port arcs of the routed block at one corner, loaded as for its model, and
# the constraints under which a small top times the model
$(VIEWS_WORK)/arcs_%.txt: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_WORK)/model.sdc flow/views_port_timing.tcl flow/port_arcs.tcl
	VIEWS_LIBERTY="$(call corner_liberty,$(CORNER_$*))" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
	    VIEWS_SDC=$(VIEWS_WORK)/model.sdc VIEWS_TOP_SDC=$(VIEWS_WORK)/arcs_$*.sdc VIEWS_TIMING=$@.new \
	    $(call LAYOUT_SESSION,flow/views_port_timing.tcl,$(VIEWS_WORK)/arcs_$*.log)
	@mv $@.new $@

# check_model_ports takes: corner, model
check_model_ports = VIEWS_MODEL=$(2) VIEWS_TIMING=$(VIEWS_WORK)/arcs_$(1).txt VIEWS_TOP_SDC=$(VIEWS_WORK)/arcs_$(1).sdc \
    VIEWS_TOP=$(VIEWS_REPORT)_top_$(1).v VIEWS_REPORT=$(VIEWS_REPORT)_ports_$(1).rpt \
    sta -no_init -no_splash -exit flow/check_model_ports.tcl

# Each model's port arcs must lie within 5 ps of the routed block's at the
# model's own corner.
check-views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).def $(VIEWS_SLOW) $(VIEWS_FAST) $(VIEWS_ARCS)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_LEF=$(VIEWS)/$(TOP).lef VIEWS_DEF=$(VIEWS)/$(TOP).def \
	    VIEWS_LIBERTY="$(VIEWS_SLOW) $(VIEWS_FAST)" VIEWS_REPORT=$(VIEWS_REPORT)_abstract.rpt \
	    openroad -no_init -no_splash -threads 1 -exit flow/check_abstract.tcl
	VIEWS_SLOW=$(VIEWS_SLOW) VIEWS_FAST=$(VIEWS_FAST) VIEWS_WORK=$(VIEWS_WORK) \
	    VIEWS_REPORT=$(VIEWS_REPORT)_models.rpt sta -no_init -no_splash -exit flow/check_timing_models.tcl
	$(call check_model_ports,slow,$(VIEWS_SLOW))
	$(call check_model_ports,fast,$(VIEWS_FAST))

# The slow model stands in for the fast one, so no arc is faster. Then the
# slow model's setup arc at s_pixel_tvalid is moved 10 ps later, which the
# routed block does not show.
VIEWS_SHIFTED := $(VIEWS_WORK)/$(TOP)_slow_shifted.lib

check-views-bad: $(VIEWS_SLOW)
	$(call EXPECT_FAILURE,check-views VIEWS_FAST=$(VIEWS_SLOW) VIEWS_REPORT=$(VIEWS_WORK)/check_bad,is not below the slow,$(VIEWS_WORK)/check_bad_models.rpt)
	python3 tests/cases/model_bad/shift_arc.py --pin s_pixel_tvalid --type setup_rising --ps 10 $(VIEWS_SLOW) $(VIEWS_SHIFTED)
	$(call EXPECT_FAILURE,check-views VIEWS_SLOW=$(VIEWS_SHIFTED) VIEWS_REPORT=$(VIEWS_WORK)/check_shifted,FAIL: s_pixel_tvalid core_clk setup,$(VIEWS_WORK)/check_shifted_ports_slow.rpt)

# ----------------------------------------------------------------------------
# Bench, regression and model tests
# ----------------------------------------------------------------------------

include tools/sim.mk
include tools/unit.mk

.PHONY: sim regression test-model bench bench-1066 ci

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

# The sign-off command's function checks on the RTL and bench, coverage included
# The bench, coverage and mutants at the 1200 MHz grade's clock, and the
# bench alone at the 1066.67 MHz grade's
bench:
	signoff run signoff/$(TOP)_1200.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8

bench-1066:
	signoff run signoff/$(TOP).toml --only design,bench --out build/signoff-ci-1066 -j 8

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------

.PHONY: grade-designs check-grades check-grades-bad

# The design description of the 1200 MHz grade is written from design.json
# and the grade's period. The check holds both descriptions to their grades'
# files.
grade-designs:
	python3 scripts/grade_design.py write constraints/grade_1200.sdc designs/$(TOP)_1200.json

check-grades:
	@mkdir -p $(CHECKS)
	@{ python3 scripts/grade_design.py check constraints/grade_1066.sdc design.json && \
	   python3 scripts/grade_design.py check constraints/grade_1200.sdc designs/$(TOP)_1200.json; } \
	    > $(CHECKS)/grades.rpt 2>&1; status=$$?; cat $(CHECKS)/grades.rpt; exit $$status

# The 1066.67 MHz grade's description held against the 1200 MHz grade's file
check-grades-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/grade_design.py check constraints/grade_1200.sdc design.json > $(CHECKS)/grades_bad.rpt 2>&1; then \
	    echo "check-grades-bad: the bad case passed the check"; exit 1; \
	elif ! grep -q 'FAIL: design.json gives core_clk period_ns 0.9375' $(CHECKS)/grades_bad.rpt; then \
	    cat $(CHECKS)/grades_bad.rpt; echo "check-grades-bad: the check failed, but not on the fault of the bad case"; exit 1; \
	else \
	    echo "check-grades-bad: the check failed the bad case, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Mutants of the densifier row queue
# ----------------------------------------------------------------------------

.PHONY: mutants-queue

# The sign-off command draws its mutants over the whole RTL. These patches
# each break one part of the row queue, its frame-end marker, its loads, the
# entry fields or the writer's wait, and their Runs line names the bench runs
# that must catch them, top-level runs by their name and unit runs as
# unit:RUN. A mutant is caught when one of its runs fails, at the bench's
# watchdog too. The unchanged RTL must pass every run named, and is run first.
MUTANT_CASES   := tests/cases/mutants_queue
MUTANT_WORK    := build/mutants_queue
MUTANT_JOBS    ?= 4
MUTANT_TIMEOUT ?= 900
MUTANT_OPT     ?= -O0
MUTANTS        := $(sort $(basename $(notdir $(wildcard $(MUTANT_CASES)/*.patch))))
MUTANT_RESULTS := $(addprefix $(MUTANT_WORK)/,$(addsuffix /result,$(MUTANTS)))

mutant_runs       = $(shell sed -n 's/^Runs: *//p' $(MUTANT_CASES)/$(1).patch)
MUTANT_RUNS      := $(sort $(foreach mutant,$(MUTANTS),$(call mutant_runs,$(mutant))))
MUTANT_SIM_RUNS  := $(filter-out unit:%,$(MUTANT_RUNS))
MUTANT_UNIT_RUNS := $(patsubst unit:%,%,$(filter unit:%,$(MUTANT_RUNS)))

# MUTANT_SIM takes: folder, simulation or unit target. The bench is built and
# run on the copy of the RTL in that folder, the unit benches in its unit
# folder. A mutant's model is compiled without optimization, since most
# mutants are caught in their first run and the builds take most of the time.
MUTANT_SIM = $(MAKE) --no-print-directory SIM_DIR=$(1) SIM_RTL="$(addprefix $(1)/,$(SIM_RTL))" SIM_THREADS=1 \
    SIM_OPT=$(MUTANT_OPT) SIM_TIMEOUT=$(MUTANT_TIMEOUT) UNIT_DIR=$(1)/unit UNIT_TIMEOUT=$(MUTANT_TIMEOUT) $(2)

# Unchanged RTL, in the bench's own folder
$(MUTANT_WORK)/unchanged: FORCE
	@mkdir -p $(MUTANT_WORK)
	@$(MAKE) --no-print-directory SIM_THREADS=1 sim-build > $(MUTANT_WORK)/unchanged_build.log 2>&1 \
	    || { cat $(MUTANT_WORK)/unchanged_build.log; exit 1; }
	@$(MAKE) --no-print-directory -k SIM_THREADS=1 SIM_TIMEOUT=$(MUTANT_TIMEOUT) UNIT_TIMEOUT=$(MUTANT_TIMEOUT) \
	    $(addprefix sim-,$(MUTANT_SIM_RUNS)) $(addprefix unit-,$(MUTANT_UNIT_RUNS)) \
	    || { echo "mutants-queue: the unchanged RTL fails a run"; exit 1; }
	@touch $@

.PRECIOUS: $(MUTANT_WORK)/%/built

# The patched copy is made afresh, and a file of the copy is replaced only
# where its content changes, so that the build is redone only then or on a
# change of MUTANT_OPT.
$(MUTANT_WORK)/%/built: FORCE
	@mkdir -p $(MUTANT_WORK)/$*
	@echo "$(MUTANT_OPT)" > $(MUTANT_WORK)/$*/options.new
	@cmp -s $(MUTANT_WORK)/$*/options.new $(MUTANT_WORK)/$*/options || rm -rf $(MUTANT_WORK)/$*/verilator
	@mv $(MUTANT_WORK)/$*/options.new $(MUTANT_WORK)/$*/options
	@rm -rf $(MUTANT_WORK)/$*/patched
	@mkdir -p $(MUTANT_WORK)/$*/patched
	@cp --parents $(SIM_RTL) $(MUTANT_WORK)/$*/patched
	@patch -s -p1 -F 0 -r - --no-backup-if-mismatch -d $(MUTANT_WORK)/$*/patched < $(MUTANT_CASES)/$*.patch
	@for file in $(SIM_RTL); do \
	    cmp -s $(MUTANT_WORK)/$*/patched/$$file $(MUTANT_WORK)/$*/$$file \
	        || install -D -m 644 $(MUTANT_WORK)/$*/patched/$$file $(MUTANT_WORK)/$*/$$file; \
	done
	@$(call MUTANT_SIM,$(MUTANT_WORK)/$*,sim-build) > $(MUTANT_WORK)/$*/build.log 2>&1 \
	    || { cat $(MUTANT_WORK)/$*/build.log; exit 1; }
	@touch $@

# A result line holds the mutant, the run that caught it and the bench's
# first error. A run whose log is missing is a fault of the check itself.
$(MUTANT_WORK)/%/result: $(MUTANT_WORK)/%/built $(MUTANT_WORK)/unchanged
	@rm -f $@ $(MUTANT_WORK)/$*/*.line $(foreach run,$(SIM_RUNS),$(MUTANT_WORK)/$*/$(run).log) \
	    $(MUTANT_WORK)/$*/unit/*/run.log
	@caught=-; fault=-; \
	for run in $(call mutant_runs,$*); do \
	    case $$run in \
	        unit:*) target=unit-$${run#unit:}; log=$(MUTANT_WORK)/$*/unit/$${run#unit:}/run.log ;; \
	        *)      target=sim-$$run; log=$(MUTANT_WORK)/$*/$$run.log ;; \
	    esac; \
	    rm -f $$log; \
	    $(call MUTANT_SIM,$(MUTANT_WORK)/$*,$$target) > $(MUTANT_WORK)/$*/$$target.line 2>&1 && continue; \
	    if [ ! -s $$log ]; then cat $(MUTANT_WORK)/$*/$$target.line; exit 1; fi; \
	    caught=$$run; \
	    fault=$$(grep -m 1 -E '^error: |^ERROR cycle |%Error' $$log | sed -E \
	        -e 's/^error: core cycle [0-9]+: //' -e 's/ is [0-9a-f]+ .*expected .*/ differs from the model/' \
	        -e 's/^ERROR cycle [0-9]+: //' -e 's/.*Assertion failed in ([^:]*\.)?([^.:]*): /\2: /' | cut -c 1-60); \
	    [ -n "$$fault" ] || fault=$$($(call SIM_VERDICT,$$log) | cut -c 1-60); \
	    break; \
	done; \
	if [ $$caught = - ]; then verdict=survived; echo "mutants-queue: $* survived"; \
	else verdict=caught; echo "mutants-queue: $* caught by $$caught"; fi; \
	printf '%s\t%s\t%s\t%s\n' $* $$caught $$verdict "$$fault" > $@

mutants-queue:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(MUTANT_RESULTS) || exit 1; \
	printf '\n%-24s %-30s %-9s %s\n' mutant run verdict "first error"; \
	cat $(MUTANT_RESULTS) | while IFS="$$(printf '\t')" read -r name run verdict fault; do \
	    printf '%-24s %-30s %-9s %s\n' "$$name" "$$run" "$$verdict" "$$fault"; \
	done; \
	survivors=$$(cut -f 3 $(MUTANT_RESULTS) | grep -c survived); \
	echo "$(words $(MUTANTS)) mutants, $$survivors survived, $$(( $$(date +%s) - start )) s"; \
	test $$survivors -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	@bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Whole sign-off, and the size check
# ----------------------------------------------------------------------------

.PHONY: signoff check-size check-size-bad

# The plan counts the placed layout, before the clock tree. The routed
# count is printed beside it.
SIZE_DEF        ?= $(RESULTS)/3_place.def
SIZE_ROUTED_DEF ?= $(FINAL_DIR)/$(TOP).def
SIZE_REPORT     ?= $(CHECKS)/size.rpt
SIZE_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)

check-size:
	@python3 scripts/check_size.py --placed $(SIZE_DEF) --routed $(SIZE_ROUTED_DEF) --lef $(SIZE_LEFS) \
	    --report $(SIZE_REPORT)

# Eight placed cells against the planned 56,200
SIZE_BAD := SIZE_DEF=tests/cases/size_bad/placed.def SIZE_ROUTED_DEF=tests/cases/size_bad/routed.def

check-size-bad:
	$(call EXPECT_FAILURE,check-size $(SIZE_BAD) SIZE_REPORT=$(CHECKS)/size_bad.rpt,placed cells are 8.* outside,$(CHECKS)/size_bad.rpt)

# Rebuilds the layout to GDS through the recovery and the views that the
# repository keeps, runs the sign-off command whole for each configuration,
# one after the other (signoff-runs), and the project's own checks on the
# recovered layout at each configuration's clock (signoff-checks). With
# make -j 2 the own checks run beside the sign-off runs. SIGNOFF_CONFIGS can
# name further configurations and SIGNOFF_ARGS can add --record or --release.
SIGNOFF_CONFIGS ?= $(TOP)_1200 $(TOP)
SIGNOFF_ARGS    ?=

SIGNOFF_NEEDS_$(TOP)       := recovery $(addprefix $(VIEWS)/,$(VIEWS_KEPT) $(VIEWS_POWER))
SIGNOFF_FROM_$(TOP)        := $(abspath $(RECOVERY_RESULTS))
SIGNOFF_CHECKS_$(TOP)      := build/checks/routed_1066
SIGNOFF_GRADE_$(TOP)       := 1066
SIGNOFF_NEEDS_$(TOP)_1200  := $(SIGNOFF_NEEDS_$(TOP))
SIGNOFF_FROM_$(TOP)_1200   := $(SIGNOFF_FROM_$(TOP))
SIGNOFF_CHECKS_$(TOP)_1200 := build/checks/routed_1200
SIGNOFF_GRADE_$(TOP)_1200  := 1200
SIGNOFF_NEEDS := $(sort $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_NEEDS_$(config))))

.PHONY: signoff-runs signoff-checks

signoff: signoff-runs signoff-checks

signoff-runs: $(SIGNOFF_NEEDS)
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),\
	signoff run signoff/$(config).toml --out build/signoff/$(config) -j 6 $(SIGNOFF_ARGS) || status=1;) \
	exit $$status

signoff-checks: $(SIGNOFF_NEEDS)
	@status=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),\
	$(MAKE) --no-print-directory checks check-size check-hold-buffers check-scan-enable GRADE=$(SIGNOFF_GRADE_$(config)) \
	    CHECK_NETLIST=$(SIGNOFF_FROM_$(config))/6_final.v \
	    CHECK_DEF=$(SIGNOFF_FROM_$(config))/6_final.def CHECK_SPEF=$(SIGNOFF_FROM_$(config))/6_final.spef \
	    SIZE_ROUTED_DEF=$(SIGNOFF_FROM_$(config))/6_final.def HOLD_DEF=$(SIGNOFF_FROM_$(config))/6_final.def \
	    SCAN_TIMING_DEF=$(SIGNOFF_FROM_$(config))/6_final.def SCAN_TIMING_SPEF=$(SIGNOFF_FROM_$(config))/6_final.spef \
	    CHECKS=$(SIGNOFF_CHECKS_$(config)) || status=1;) \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state outputs, Vt mix and power
# ----------------------------------------------------------------------------

CHECKS        := build/checks
CHECK_THREADS ?= 3

# The placed design by default. The routed one is given on the command line,
# for example CHECK_NETLIST=.../6_final.v CHECK_DEF=.../6_final.def
# CHECK_SPEF=.../6_final.spef.
CHECK_NETLIST ?= $(RESULTS)/3_place.v
CHECK_DEF     ?= $(RESULTS)/3_place.def
CHECK_SPEF    ?=

CELL_LIBERTY := $(foreach vt,LVT SLVT RVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*))
SRAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_MODEL   := tb/models/fakeram_256x64.sv
CHECK_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
FUNC_SDC      = $(call mode_sdc,func)

# CELL_MODELS takes: netlist, models file
CELL_MODELS = python3 scripts/cell_models.py --output $(2) --own fakeram_256x64 --liberty $(CELL_LIBERTY) -- $(1)

# EXPECT_FAILURE takes: target with its settings, pattern that the report
# must hold, report
define EXPECT_FAILURE
	@rm -f $(3)
	@if $(MAKE) --no-print-directory $(1); then \
	    echo "$@: the bad case passed the check"; exit 1; \
	elif ! grep -q -E '$(2)' $(3); then \
	    echo "$@: the check failed, but not on the fault of the bad case"; exit 1; \
	else \
	    echo "$@: the check failed the bad case, as it must"; \
	fi
endef

.PHONY: checks check-scan check-scan-bad check-xprop check-xprop-bad check-vt check-vt-bad power power-bad

checks: check-scan check-xprop check-vt power

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_WORK    ?= $(CHECKS)/scan

check-scan:
	@mkdir -p $(SCAN_WORK)
	@$(call CELL_MODELS,$(SCAN_NETLIST),$(SCAN_WORK)/cells.v) > $(SCAN_WORK)/cells.log || { cat $(SCAN_WORK)/cells.log; exit 1; }
	@python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --cells $(SCAN_WORK)/cells.v --models $(SRAM_MODEL) \
	    --bench tb/scan_flush_tb.sv --work $(SCAN_WORK) --report $(SCAN_WORK).rpt --threads $(CHECK_THREADS)

# Chain 3 crosses into reg_clk, chain 9 sits behind a shut clock gate and
# chain 12 does not reach its output.
check-scan-bad:
	$(call EXPECT_FAILURE,check-scan SCAN_NETLIST=tests/cases/scan_bad/tof_depth.v SCAN_WORK=$(CHECKS)/scan_bad,chain 3: crosses.*|chain 9: the output missed,$(CHECKS)/scan_bad.rpt)

# ----------------------------------------------------------------------------
# Four-state control outputs after reset
# ----------------------------------------------------------------------------

XPROP_RUNS    := single core_reset reg_reset
XPROP_SOURCES ?= $(SIM_SOURCES)
XPROP_WORK    ?= $(CHECKS)/xprop

check-xprop:
	@rm -f $(XPROP_WORK)/*.status $(XPROP_WORK)/*.log
	@for run in $(XPROP_RUNS); do \
	    $(call FOUR_STATE_RUN,$(XPROP_WORK),$(XPROP_SOURCES) tb/control_monitor.sv,$$run,$(CHECK_THREADS)); \
	done
	@python3 scripts/check_xprop.py $(XPROP_WORK) $(XPROP_RUNS) --report $(XPROP_WORK).rpt

# The dense stream's tvalid register loses its reset
XPROP_BAD := $(CHECKS)/xprop_bad/dense_output.sv

check-xprop-bad:
	@mkdir -p $(dir $(XPROP_BAD))
	@patch -s -o - rtl/dense_output.sv tests/cases/xprop_bad/dense_valid_reset.patch > $(XPROP_BAD)
	$(call EXPECT_FAILURE,check-xprop XPROP_SOURCES="$(subst rtl/dense_output.sv,$(XPROP_BAD),$(SIM_SOURCES))" XPROP_WORK=$(CHECKS)/xprop_bad,m_dense_tvalid is unknown,$(CHECKS)/xprop_bad.rpt)

# ----------------------------------------------------------------------------
# SLVT share and utilization
# ----------------------------------------------------------------------------

VT_DEF    ?= $(CHECK_DEF)
VT_REPORT ?= $(CHECKS)/vt.rpt

check-vt:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_vt.py --def $(VT_DEF) --lef $(CHECK_LEFS) --report $(VT_REPORT)

check-vt-bad:
	$(call EXPECT_FAILURE,check-vt VT_DEF=tests/cases/vt_bad/placed.def VT_REPORT=$(CHECKS)/vt_bad.rpt,SLVT cells are,$(CHECKS)/vt_bad.rpt)

# ----------------------------------------------------------------------------
# Shift mode: every register clocked, and the paths from scan_en timed
# ----------------------------------------------------------------------------

.PHONY: check-scan-enable check-scan-enable-bad

# Setup at SS and hold at FF, in the open timer that the sign-off command
# uses, on the routed DEF and its extracted parasitics
SCAN_TIMING_DEF  ?= $(RECOVERY_RESULTS)/6_final.def
SCAN_TIMING_SPEF ?= $(RECOVERY_RESULTS)/6_final.spef
SCAN_TIMING_SDC  ?= $(call grade_mode_sdc,$(GRADE_LAYOUT),shift)
SCAN_TIMING_WORK ?= $(CHECKS)/scan_enable

check-scan-enable:
	@mkdir -p $(SCAN_TIMING_WORK)
	@rm -f $(SCAN_TIMING_WORK).rpt
	@status=0; for run in SS:max FF:min; do \
	    corner=$${run%%:*}; \
	    liberty="$(call corner_liberty,SS)"; [ $$corner = FF ] && liberty="$(call corner_liberty,FF)"; \
	    SCAN_TIMING_LIBERTY="$$liberty" SCAN_TIMING_LEF="$(CHECK_LEFS)" SCAN_TIMING_DEF=$(SCAN_TIMING_DEF) \
	    SCAN_TIMING_SPEF=$(SCAN_TIMING_SPEF) SCAN_TIMING_SDC="$(SCAN_TIMING_SDC)" SCAN_TIMING_CORNER=$$corner \
	    SCAN_TIMING_CHECK=$${run##*:} SCAN_TIMING_REPORT=$(SCAN_TIMING_WORK)/$$corner.rpt \
	        openroad -no_init -no_splash -threads 4 -exit flow/scan_enable_timing.tcl \
	        > $(SCAN_TIMING_WORK)/$$corner.log 2>&1 || status=1; \
	    if [ ! -s $(SCAN_TIMING_WORK)/$$corner.rpt ]; then \
	        tail -n 5 $(SCAN_TIMING_WORK)/$$corner.log; echo "FAIL: no report at $$corner" >> $(SCAN_TIMING_WORK).rpt; status=1; \
	    else cat $(SCAN_TIMING_WORK)/$$corner.rpt >> $(SCAN_TIMING_WORK).rpt; fi; \
	done; \
	cat $(SCAN_TIMING_WORK).rpt; exit $$status

# The shift mode with scan_en held at 1, as in release 1.3
SCAN_ENABLE_BAD_SDC := tests/cases/scan_enable_bad/tof_depth_shift.sdc constraints/clocks.sdc constraints/ports.sdc \
                       constraints/crossings.sdc

check-scan-enable-bad:
	$(call EXPECT_FAILURE,check-scan-enable SCAN_TIMING_SDC="$(SCAN_ENABLE_BAD_SDC)" SCAN_TIMING_WORK=$(CHECKS)/scan_enable_bad,register inputs are not timed,$(CHECKS)/scan_enable_bad.rpt)

# ----------------------------------------------------------------------------
# Hold buffers of the routed layout
# ----------------------------------------------------------------------------

.PHONY: check-hold-buffers check-hold-buffers-bad

# No figure of the sign-off run counts hold buffers, so this check holds the
# routed DEF to the release's bar.
HOLD_BUFFERS_MAX := 1100
HOLD_DEF         ?= $(RECOVERY_FINAL)/$(TOP).def
HOLD_REPORT      ?= $(CHECKS)/hold_buffers.rpt

check-hold-buffers:
	@mkdir -p $(dir $(HOLD_REPORT))
	@python3 scripts/check_hold_buffers.py --def $(HOLD_DEF) --max $(HOLD_BUFFERS_MAX) --report $(HOLD_REPORT)

# 1,101 hold buffers among cells whose names only resemble theirs
HOLD_BAD := $(CHECKS)/hold_buffers_bad

check-hold-buffers-bad:
	@mkdir -p $(HOLD_BAD)
	@python3 tests/cases/hold_buffers_bad/make_def.py $(HOLD_BAD)/routed.def
	$(call EXPECT_FAILURE,check-hold-buffers HOLD_DEF=$(HOLD_BAD)/routed.def HOLD_REPORT=$(HOLD_BAD).rpt,FAIL: 1101 hold buffers,$(HOLD_BAD).rpt)

# ----------------------------------------------------------------------------
# Start of the frozen floorplan
# ----------------------------------------------------------------------------

.PHONY: frozen-start check-frozen-start check-frozen-start-bad

# Both sign-off configurations freeze release 1.2's outline, pins and M8 and
# M9 straps against a cut of its routed DEF. A checkout of commit 78fa6e7
# builds that DEF with make recovery, and FROZEN_FROM names it. The cut keeps
# the SRAMs too, since the check reads the start as a netlist, which must
# hold a cell.
FROZEN_START     := signoff/tof_depth_1.2_frozen.def
FROZEN_LAYERS    := M8 M9
FROZEN_MACROS    := fakeram_256x64
FROZEN_ORIGIN    := the routed DEF of release 1.2, the layout of commit 78fa6e7
FROZEN_FROM      ?=
FROZEN_COMMITTED ?= $(FROZEN_START)
FROZEN_WORK      ?= $(CHECKS)/frozen_start
FROZEN_REPORT    ?= $(FROZEN_WORK).rpt

# cut_frozen_start takes: routed DEF, cut DEF
cut_frozen_start = python3 scripts/cut_frozen_start.py --layers $(FROZEN_LAYERS) --macros $(FROZEN_MACROS) --origin "$(FROZEN_ORIGIN)" \
    --command "make frozen-start FROZEN_FROM=DEF" $(1) $(2)

frozen-start:
	@test -f "$(FROZEN_FROM)" || { echo "frozen-start: FROZEN_FROM must name release 1.2's routed DEF"; exit 1; }
	$(call cut_frozen_start,$(FROZEN_FROM),$(FROZEN_START))

check-frozen-start:
	@mkdir -p $(FROZEN_WORK)
	@if [ ! -f "$(FROZEN_FROM)" ]; then \
	    echo "FAIL: release 1.2's routed DEF is not at '$(FROZEN_FROM)'; FROZEN_FROM must name it" | tee $(FROZEN_REPORT); exit 1; \
	fi
	@$(call cut_frozen_start,$(FROZEN_FROM),$(FROZEN_WORK)/cut.def)
	@if cmp -s $(FROZEN_WORK)/cut.def $(FROZEN_COMMITTED); then \
	    echo "PASS: $(FROZEN_COMMITTED) equals the cut of $(FROZEN_FROM)" | tee $(FROZEN_REPORT); \
	else \
	    { diff $(FROZEN_COMMITTED) $(FROZEN_WORK)/cut.def | head -n 20; \
	      echo "FAIL: $(FROZEN_COMMITTED) differs from the cut of $(FROZEN_FROM)"; } | tee $(FROZEN_REPORT); exit 1; \
	fi

# The committed start with the pin s_pixel_tvalid moved 1 um along its edge
FROZEN_BAD := $(CHECKS)/frozen_start_bad

check-frozen-start-bad:
	@mkdir -p $(FROZEN_BAD)
	@python3 tests/cases/frozen_bad/move_pin.py --pin s_pixel_tvalid --um 1.0 $(FROZEN_START) $(FROZEN_BAD)/moved.def
	$(call EXPECT_FAILURE,check-frozen-start FROZEN_COMMITTED=$(FROZEN_BAD)/moved.def FROZEN_WORK=$(FROZEN_BAD)/work FROZEN_REPORT=$(FROZEN_BAD).rpt,FAIL: .* differs,$(FROZEN_BAD).rpt)

# ----------------------------------------------------------------------------
# Power at TT from the bench's activity
# ----------------------------------------------------------------------------

POWER_WORK   ?= $(CHECKS)/power
POWER_REPORT ?= $(CHECKS)/power.rpt
POWER_LOADS  ?=

power:
	@mkdir -p $(CHECKS)/power_build
	@$(call CELL_MODELS,$(CHECK_NETLIST),$(CHECKS)/power_build/cells.v) > $(CHECKS)/power_build/cells.log \
	    || { cat $(CHECKS)/power_build/cells.log; exit 1; }
	@python3 scripts/power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	    --cells $(CHECKS)/power_build/cells.v --models $(SRAM_MODEL) --bench tb/tof_depth_tb.sv \
	    --harness tb/power_trace.cpp --lef $(CHECK_LEFS) --liberty $(CELL_LIBERTY) $(SRAM_LIBERTY) \
	    --sdc $(FUNC_SDC) --period-ns $(GRADE_PERIOD_NS) --rc $(PLATFORM_DIR)/setRC.tcl --build $(CHECKS)/power_build --work $(POWER_WORK) \
	    $(if $(POWER_LOADS),--loads $(POWER_LOADS)) --report $(POWER_REPORT) --threads $(CHECK_THREADS)

# The hand-off's power at each grade's clock: the three figures on the routed
# netlist, with the activity of each load and the bench logs beside the
# report. A missed target leaves the report as power.rpt.new and fails the
# views. The 1066.67 MHz grade's report goes under the block's name alone.
POWER_HANDOFF  = $(VIEWS)/power_$(1)
POWER_INPUTS  := tb/tof_depth_tb.sv tb/power_trace.cpp $(SRAM_MODEL) $(CONSTRAINTS) $(wildcard signoff/grade_*.toml) \
                 scripts/power.py scripts/power.tcl scripts/netlist.py scripts/cell_models.py \
                 $(wildcard tests/cases/workload/* tests/cases/quarter/* tests/cases/single/*)

power-handoff: $(addprefix $(VIEWS)/,$(VIEWS_POWER))

$(VIEWS)/power_%/power.rpt: $(addprefix $(VIEWS_FROM)/6_final,.v .def .spef) $(POWER_INPUTS)
	@rm -rf $(dir $@)
	$(MAKE) --no-print-directory power GRADE=$* CHECK_NETLIST=$(VIEWS_FROM)/6_final.v CHECK_DEF=$(VIEWS_FROM)/6_final.def \
	    CHECK_SPEF=$(VIEWS_FROM)/6_final.spef POWER_WORK=$(dir $@) CHECKS=$(VIEWS)/power_checks_$* POWER_REPORT=$@.new
	@{ echo "Written by make views from the routed block at the core clock of constraints/grade_$*.sdc. Do not edit."; \
	  echo; cat $@.new; } > $@
	@rm $@.new

# The power reports are kept in views/ beside the other views
$(VIEWS)/$(TOP)_power.rpt: $(call POWER_HANDOFF,1066)/power.rpt
	cp $< $@

$(VIEWS)/$(TOP)_1200_power.rpt: $(call POWER_HANDOFF,1200)/power.rpt
	cp $< $@

# Leakage of the routed layout before and after the recovery, at SS and TT,
# from Liberty alone
LEAKAGE_STAGES         := routed recovered
LEAKAGE_FROM_routed    := $(RESULTS)
LEAKAGE_FROM_recovered := $(RECOVERY_RESULTS)
CORNER_SS_LIBERTY = $(call corner_liberty,SS)
CORNER_TT_LIBERTY = $(CELL_LIBERTY) $(SRAM_LIBERTY)

.PHONY: leakage

leakage:
	@mkdir -p $(CHECKS)/leakage
	@$(foreach stage,$(LEAKAGE_STAGES),$(foreach corner,SS TT,\
	LEAKAGE_ODB=$(LEAKAGE_FROM_$(stage))/6_final.odb LEAKAGE_CORNER=$(corner) \
	    LEAKAGE_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    LEAKAGE_LIBERTY="$(CORNER_$(corner)_LIBERTY)" LEAKAGE_SDC="$(FUNC_SDC)" \
	    LEAKAGE_REPORT=$(CHECKS)/leakage/$(stage)_$(corner).rpt \
	    $(call LAYOUT_SESSION,flow/leakage.tcl,$(CHECKS)/leakage/$(stage)_$(corner).log) && \
	cat $(CHECKS)/leakage/$(stage)_$(corner).rpt &&))true

# The idle activity is taken from the workload run
power-bad:
	$(call EXPECT_FAILURE,power POWER_LOADS=tests/cases/power_bad/loads.txt POWER_WORK=$(CHECKS)/power_bad POWER_REPORT=$(CHECKS)/power_bad.rpt,idle standard-cell power is,$(CHECKS)/power_bad.rpt)

# ----------------------------------------------------------------------------
# DRC coverage over several seeds
# ----------------------------------------------------------------------------

.PHONY: drc-coverage drc-coverage-report drc-coverage-bad

# One sign-off run judges a fifth of the die's windows, drawn by its seed.
# The draw seldom falls on the four window rows over the SRAMs, so these ten
# seeds, the best ten of 21 tried on the 1.0 layout, judge 213 of its 288
# windows (74.0%) and the check fails until more seeds are added.
DRC_CONFIG    ?= signoff/$(TOP)_1200.toml
DRC_SEEDS     ?= 1 2 3 6 9 10 15 16 24 25
DRC_JOBS      ?= 3
DRC_WINDOW    ?= 10
DRC_THRESHOLD ?= 90
DRC_OUT       ?= build/signoff-drc
DRC_REPORT    ?= $(DRC_OUT)/coverage.rpt
DRC_RUNS      ?= $(addprefix $(DRC_OUT)/seed_,$(DRC_SEEDS))

# Layout file that the configurations name, with the layout folder's variable
config_file = $(shell python3 -c 'import sys, tomllib; layout = tomllib.load(open(sys.argv[1], "rb")); \
    print(layout["files"][sys.argv[2]].replace("$$layout", layout["vars"]["layout"]))' signoff/$(TOP).layout.toml $(1))
DRC_DEF ?= $(call config_file,def)
DRC_GDS ?= $(call config_file,gds)

# A seed's run is reused while its stamp holds, which covers the seed, the
# configurations and the layout. The script also holds each report's layout
# hashes to the current files.
.PRECIOUS: $(DRC_OUT)/seed_%.stamp

$(DRC_OUT)/seed_%.stamp: FORCE
	$(call stamp,$(DRC_CONFIG) $(wildcard signoff/*.toml) $(DRC_DEF) $(DRC_GDS),$(DRC_CONFIG) seed $*)

$(DRC_OUT)/seed_%/report.json: $(DRC_OUT)/seed_%.stamp
	@rm -rf $(DRC_OUT)/seed_$*
	@echo "drc: seed $*"
	@signoff run $(DRC_CONFIG) --only drc --seed $* --out $(DRC_OUT)/seed_$* -j 1 > $(DRC_OUT)/seed_$*.log 2>&1 \
	    || echo "drc: seed $* exited with $$?, see $(DRC_OUT)/seed_$*.log"

drc-coverage:
	@mkdir -p $(DRC_OUT)
	@$(MAKE) --no-print-directory -j $(DRC_JOBS) $(addsuffix /report.json,$(DRC_RUNS))
	@$(MAKE) --no-print-directory drc-coverage-report

drc-coverage-report:
	@python3 scripts/drc_coverage.py $(DRC_RUNS) --def $(DRC_DEF) $(if $(DRC_GDS),--gds $(DRC_GDS)) \
	    --window $(DRC_WINDOW) --threshold $(DRC_THRESHOLD) --report $(DRC_REPORT)

# Two made-up runs on a die of 2 x 2 windows: the first alone covers a
# quarter of it, and the second breaks a rule outside the stock classes.
DRC_BAD     := $(CHECKS)/drc_coverage_bad
DRC_BAD_SET := DRC_DEF=tests/cases/drc_coverage_bad/die.def DRC_GDS=

drc-coverage-bad:
	@rm -rf $(DRC_BAD)
	@python3 tests/cases/drc_coverage_bad/make_runs.py $(DRC_BAD)
	$(call EXPECT_FAILURE,drc-coverage-report $(DRC_BAD_SET) DRC_RUNS=$(DRC_BAD)/seed_1 DRC_REPORT=$(DRC_BAD)/low.rpt,coverage 25.0% is under 90%,$(DRC_BAD)/low.rpt)
	$(call EXPECT_FAILURE,drc-coverage-report $(DRC_BAD_SET) DRC_RUNS="$(DRC_BAD)/seed_1 $(DRC_BAD)/seed_2" DRC_THRESHOLD=0 DRC_REPORT=$(DRC_BAD)/marker.rpt,seed 2 V1.S.1 .* column 1 row 1,$(DRC_BAD)/marker.rpt)
