# ============================================================================
# sim.mk
# Testbench builds and runs in Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources, taken from the design description
# ----------------------------------------------------------------------------

# SIM_DIR and SIM_RTL can be given on the command line to build and run a
# changed copy of the RTL in a folder of its own.
SIM_DIR        ?= build/sim
SIM_TOP        := tof_depth_tb
SIM_THREADS    ?= 4
SIM_OPT        ?= -O1
SIM_SEED       ?= 1
# The core period of the grade that the Makefile names (GRADE)
SIM_PERIOD_NS  ?= $(GRADE_PERIOD_NS)
SIM_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_MODELS     := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
SIM_SOURCES    := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_CASES      := $(wildcard tests/cases/*/*.hex)
SIM_TIMEOUT    ?=

# Runs, named as in the design description
SIM_RUNS       := workload backpressure quarter idle events dark config overflow malformed single \
                  core_reset reg_reset queue_n2 queue_worst queue_worst_short queue_full_list \
                  queue_none_all queue_stall queue_stall_end
SIM_ARGS_backpressure := +seed=$(SIM_SEED)

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

# SIM_OPT is the C++ optimization of the model. At -O0 the bench builds in
# about a third of the time and runs about five times slower.
SIM_VERILATOR  := $(SIM_DIR)/verilator/V$(SIM_TOP)

$(SIM_VERILATOR): $(SIM_SOURCES)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	    --top-module $(SIM_TOP) -j $(SIM_THREADS) --threads 1 -MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT)" \
	    -Mdir $(SIM_DIR)/verilator -o V$(SIM_TOP) $(SIM_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 \
	    || (tail -40 $(SIM_DIR)/verilator.log; exit 1)

$(SIM_DIR):
	mkdir -p $(SIM_DIR)

$(SIM_VERILATOR): | $(SIM_DIR)

.PHONY: sim-build sim-all $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_VERILATOR)

# One run: its log is kept, and the bench's last line decides. Verilator
# closes with a report whose lines start with a dash. SIM_TIMEOUT, in
# seconds, stops a run that no longer advances simulated time, which the
# bench's own watchdog cannot see.
SIM_VERDICT = grep -v '^- ' $(1) | tail -1

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_VERILATOR) $(SIM_CASES)
	@$(if $(SIM_TIMEOUT),timeout $(SIM_TIMEOUT)) $(SIM_VERILATOR) +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/$*.log 2>&1; \
	verdict=$$($(call SIM_VERDICT,$(SIM_DIR)/$*.log)); \
	seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(SIM_DIR)/$*.log); \
	printf '%-14s %-12s %8s s\n' $* "$$verdict" "$$seconds"; \
	test "$$verdict" = "BENCH PASS"

# Any one case through the generic run, such as a regression case:
# make sim-case SIM_CASE=tall SIM_CASE_DIR=build/cases
# By default the run also fails where s_pixel_tready falls, which must not
# happen on frames of equal height with ready sinks.
SIM_CASE       ?= lane_wrap
SIM_CASE_DIR   ?= tests/cases
SIM_CASE_ARGS  ?= +tready_high

.PHONY: sim-case

sim-case: $(SIM_VERILATOR)
	@$(SIM_VERILATOR) +test=case +case=$(SIM_CASE) +case_dir=$(SIM_CASE_DIR) $(SIM_CASE_ARGS) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/case_$(SIM_CASE).log 2>&1; \
	verdict=$$($(call SIM_VERDICT,$(SIM_DIR)/case_$(SIM_CASE).log)); \
	printf '%-14s %s\n' $(SIM_CASE) "$$verdict"; \
	test "$$verdict" = "BENCH PASS"

# Every run, with a closing count
sim-all: $(SIM_VERILATOR) $(SIM_CASES)
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Poppy, four-state
# ----------------------------------------------------------------------------

SIM_POPPY_LIST := $(SIM_DIR)/poppy.f

$(SIM_POPPY_LIST): $(SIM_SOURCES) | $(SIM_DIR)
	printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

.PHONY: $(addprefix poppy-,$(SIM_RUNS))

$(addprefix poppy-,$(SIM_RUNS)): poppy-%: $(SIM_POPPY_LIST) $(SIM_CASES)
	poppy sim -f $(SIM_POPPY_LIST) --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	    --cache $(SIM_DIR)/poppy +test=$* $(SIM_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/poppy_$*.log 2>&1; \
	verdict=$$($(call SIM_VERDICT,$(SIM_DIR)/poppy_$*.log)); \
	printf '%-14s %s\n' $* "$$verdict"; \
	test "$$verdict" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Poppy, four-state check runs
# ----------------------------------------------------------------------------

# FOUR_STATE_RUN takes: work folder, sources, run, threads. The run's log
# and exit status are left in the work folder for the check to read.
FOUR_STATE_RUN = mkdir -p $(1) && printf '%s\n' --timescale 1ns/1ps $(2) > $(1)/files.f && \
    { poppy sim -f $(1)/files.f --top $(SIM_TOP) --seed $(SIM_SEED) --threads $(4) --cache $(1)/cache \
          +test=$(3) +period_ns=$(SIM_PERIOD_NS) > $(1)/$(3).log 2>&1; echo $$? > $(1)/$(3).status; }
