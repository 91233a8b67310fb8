# ============================================================================
# tools.mk
# Commands of the synthesis, layout, simulation and equivalence tools
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SYNTH_THREADS   ?= 4
LAYOUT_THREADS  ?= 6
SESSION_THREADS ?= 4
PROVE_THREADS   ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# SYNTHESIZE takes: top, sources, SDC, netlist, report folder, stage folder
SYNTHESIZE = SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) \
    SYNTH_REPORTS=$(5) SYNTH_STAGES=$(6) SYNTH_THREADS=$(SYNTH_THREADS) \
    PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_EXE = /usr/local/bin/laypnr

# LAYOUT_FLOW runs stock flow targets on the design's config.mk. The stock
# targets are named in the order of their steps, and some of them call make
# again with several steps, each reading the database of the one before. Its
# make therefore runs one job at a time (-j 1) whatever -j the project's make
# was given; each step's own threads are NUM_CORES.
LAYOUT_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(LAYOUT_HOME)) \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# LAYOUT_SESSION runs one script on a database and takes: script, log. The
# script reads its settings from the environment.
LAYOUT_SESSION = $(LAYOUT_EXE) -no_init -no_splash -threads $(SESSION_THREADS) -exit $(1) > $(2) 2>&1 \
    || { tail -n 20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# SIMULATE takes: file list, top, seed, further words
SIMULATE = poppy sim -f $(1) --top $(2) --seed $(3) $(4)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

PROVE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# PROVE_EQUAL takes: top, netlist, synthesis stage folder, work folder, sources
PROVE_EQUAL = PROVE_THREADS=$(PROVE_THREADS) python3 tools/prove.py $(1) $(2) $(3) $(4) $(PROVE_LIBS) -- $(5)
