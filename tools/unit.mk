# ============================================================================
# unit.mk
# Unit bench builds and runs in Verilator
# ============================================================================

UNIT_DIR     := build/unit
UNIT_MODELS  := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv
# In seconds, for a run that no longer advances simulated time
UNIT_TIMEOUT ?=

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run names its bench, the bench's parameters, its plusargs and the line
# that the bench prints when it passes. Each run has a build of its own.
UNIT_RUNS := register_file register_file_request_low spot_tracker_basic spot_tracker_full \
             spot_tracker_limits spot_tracker_shrink spot_tracker_handover

# The register bench powers up with the core clock off and the core's
# request level at 1, or at 0 in the second run
UNIT_BENCH_register_file             := register_file
UNIT_ARGS_register_file              := +request_level=1
UNIT_BENCH_register_file_request_low := register_file
UNIT_ARGS_register_file_request_low  := +request_level=0
UNIT_PASS_register_file              := ^PASS register_file_tb

UNIT_BENCH_spot_tracker_basic  := spot_tracker
UNIT_ARGS_spot_tracker_basic   := +vectors=tb/unit/spot_tracker_vectors/basic
UNIT_BENCH_spot_tracker_full   := spot_tracker
UNIT_ARGS_spot_tracker_full    := +vectors=tb/unit/spot_tracker_vectors/full
UNIT_BENCH_spot_tracker_limits := spot_tracker
UNIT_ARGS_spot_tracker_limits  := +vectors=tb/unit/spot_tracker_vectors/limits
UNIT_BENCH_spot_tracker_shrink := spot_tracker
UNIT_ARGS_spot_tracker_shrink  := +vectors=tb/unit/spot_tracker_vectors/shrink
UNIT_BENCH_spot_tracker_handover  := spot_tracker
UNIT_PARAMS_spot_tracker_handover := -GLANES=24
UNIT_ARGS_spot_tracker_handover   := +vectors=tb/unit/spot_tracker_vectors/handover +handover
UNIT_PASS_spot_tracker         := ^1 passed, 0 failed

# Two rows 11 apart, lower peaks at the edge of the window
UNIT_RUNS += spot_tracker_close_40 spot_tracker_close_40_w3 spot_tracker_close_40_w2 spot_tracker_close_40_w1 \
             spot_tracker_close_40_w0 spot_tracker_close_35_w3 spot_tracker_close_24_w3

UNIT_BENCH_spot_tracker_close_40     := spot_tracker
UNIT_PARAMS_spot_tracker_close_40    := -GLANES=40
UNIT_ARGS_spot_tracker_close_40      := +vectors=tb/unit/spot_tracker_vectors/close_40
UNIT_BENCH_spot_tracker_close_40_w3  := spot_tracker
UNIT_PARAMS_spot_tracker_close_40_w3 := -GLANES=40
UNIT_ARGS_spot_tracker_close_40_w3   := +vectors=tb/unit/spot_tracker_vectors/close_40_w3
UNIT_BENCH_spot_tracker_close_40_w2  := spot_tracker
UNIT_PARAMS_spot_tracker_close_40_w2 := -GLANES=40
UNIT_ARGS_spot_tracker_close_40_w2   := +vectors=tb/unit/spot_tracker_vectors/close_40_w2
UNIT_BENCH_spot_tracker_close_40_w1  := spot_tracker
UNIT_PARAMS_spot_tracker_close_40_w1 := -GLANES=40
UNIT_ARGS_spot_tracker_close_40_w1   := +vectors=tb/unit/spot_tracker_vectors/close_40_w1
UNIT_BENCH_spot_tracker_close_40_w0  := spot_tracker
UNIT_PARAMS_spot_tracker_close_40_w0 := -GLANES=40
UNIT_ARGS_spot_tracker_close_40_w0   := +vectors=tb/unit/spot_tracker_vectors/close_40_w0
UNIT_BENCH_spot_tracker_close_35_w3  := spot_tracker
UNIT_PARAMS_spot_tracker_close_35_w3 := -GLANES=35
UNIT_ARGS_spot_tracker_close_35_w3   := +vectors=tb/unit/spot_tracker_vectors/close_35_w3
UNIT_BENCH_spot_tracker_close_24_w3  := spot_tracker
UNIT_PARAMS_spot_tracker_close_24_w3 := -GLANES=24
UNIT_ARGS_spot_tracker_close_24_w3   := +vectors=tb/unit/spot_tracker_vectors/close_24_w3

# Slow guide lookups, so that lower peaks wait for the next old row. The input
# is held while they wait, which the bench accepts only with sink stalls.
UNIT_RUNS += spot_tracker_wait_40 spot_tracker_wait_24

UNIT_BENCH_spot_tracker_wait_40  := spot_tracker
UNIT_PARAMS_spot_tracker_wait_40 := -GLANES=40
UNIT_ARGS_spot_tracker_wait_40   := +vectors=tb/unit/spot_tracker_vectors/close_40_w3 +lookup_delay=32 \
                                    +stalls=10 +expect_wait
UNIT_BENCH_spot_tracker_wait_24  := spot_tracker
UNIT_PARAMS_spot_tracker_wait_24 := -GLANES=24
UNIT_ARGS_spot_tracker_wait_24   := +vectors=tb/unit/spot_tracker_vectors/close_24_w3 +lookup_delay=64 \
                                    +stalls=10 +expect_wait

# Row queue held for 80,000 cycles from frame 0's marker. The thirteenth row
# of frame 1 waits for room from about input row 142, and the input must stay
# held until the queue drains. Otherwise the new spots on row 200 arrive while
# the row under construction is still busy, and cannot open their row.
UNIT_RUNS += spot_tracker_queue_block

UNIT_BENCH_spot_tracker_queue_block := spot_tracker
UNIT_ARGS_spot_tracker_queue_block  := +vectors=tb/unit/spot_tracker_vectors/queue_block +queue_hold=80000

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------

unit_bench  = $(UNIT_BENCH_$(1))
unit_pass   = $(or $(UNIT_PASS_$(1)),$(UNIT_PASS_$(call unit_bench,$(1))))
unit_binary = $(UNIT_DIR)/$(1)/V$(call unit_bench,$(1))_tb

.PHONY: unit $(addprefix unit-,$(UNIT_RUNS))

# UNIT_BUILD takes: run
define UNIT_BUILD
$(call unit_binary,$(1)): $(SIM_RTL) $(UNIT_MODELS) tb/unit/$(call unit_bench,$(1))_tb.sv
	@mkdir -p $(UNIT_DIR)/$(1)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
	    --top-module $(call unit_bench,$(1))_tb $(UNIT_PARAMS_$(1)) -j $(SIM_THREADS) --threads 1 \
	    -Mdir $(UNIT_DIR)/$(1)/obj -o ../V$(call unit_bench,$(1))_tb $(UNIT_MODELS) $(SIM_RTL) \
	    tb/unit/$(call unit_bench,$(1))_tb.sv > $(UNIT_DIR)/$(1)/build.log 2>&1 \
	    || (tail -40 $(UNIT_DIR)/$(1)/build.log; exit 1)

unit-$(1): $(call unit_binary,$(1))
	@$(if $(UNIT_TIMEOUT),timeout $(UNIT_TIMEOUT)) $(call unit_binary,$(1)) $(UNIT_ARGS_$(1)) \
	    > $(UNIT_DIR)/$(1)/run.log 2>&1; \
	if grep -q -E '$(call unit_pass,$(1))' $(UNIT_DIR)/$(1)/run.log; then verdict=pass; else verdict=FAIL; fi; \
	printf '%-28s %s\n' $(1) $$$$verdict; \
	test $$$$verdict = pass || { grep -v '^- ' $(UNIT_DIR)/$(1)/run.log | tail -5; exit 1; }
endef

$(foreach run,$(UNIT_RUNS),$(eval $(call UNIT_BUILD,$(run))))

# Every run, with a closing count
unit:
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	    if $(MAKE) --no-print-directory unit-$$run; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
