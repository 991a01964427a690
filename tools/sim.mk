# TWO-STATE BENCH
# The simulator's Verilator interface builds the bench with the same options that sign-off gives Verilator
BENCH_COMPILE = poppy verilate

# FOUR-STATE SIMULATION
FOUR_STATE_DIR := $(BUILD)/tb/four_state
FOUR_STATE_FILES := $(RTL_FILES) rtl/macro_models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
FOUR_STATE_SEED ?= 1

# Poppy starts every flop unknown; the xcheck test passes only when no control output is unknown after a reset.
.PHONY: bench-four-state bench-four-state-all bench-random-start
bench-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top tb_pifo --seed $(FOUR_STATE_SEED) --timescale 1ns/1ps \
	  +test=xcheck +period_ns=$(BENCH_PERIOD) > $(FOUR_STATE_DIR)/xcheck.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/xcheck.log; exit 1; }
	@grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/xcheck.log || { tail -20 $(FOUR_STATE_DIR)/xcheck.log; exit 1; }
	@echo "bench-four-state: no unknown control output after any reset"

# Every run of design.json in four states
bench-four-state-all:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ status=0; while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  poppy sim -f $(FOUR_STATE_DIR)/files.f --top tb_pifo --seed $(FOUR_STATE_SEED) --timescale 1ns/1ps \
	    $$run +period_ns=$(BENCH_PERIOD) > $(FOUR_STATE_DIR)/$$name.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/$$name.log; then echo "four-state: $$run passed"; \
	  else echo "four-state: $$run failed, see $(FOUR_STATE_DIR)/$$name.log"; status=1; fi; \
	done; exit $$status; }

# The resets run from a random start state of every flop and memory of the design, once for each seed and each
# order in which the pins first fall
FOUR_STATE_SEEDS ?= 1 2 3
RANDOM_START_ORDERS ?= both core fab

bench-random-start:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	@status=0; for seed in $(FOUR_STATE_SEEDS); do for order in $(RANDOM_START_ORDERS); do \
	  log=$(FOUR_STATE_DIR)/random_start_$${order}_$$seed.log; \
	  poppy sim -f $(FOUR_STATE_DIR)/files.f --top tb_pifo --seed $$seed --timescale 1ns/1ps --build-threads 4 \
	    --two-state=random:$$seed --two-state-module pifo_sched \
	    +test=resets +start=$$order +period_ns=$(BENCH_PERIOD) > $$log 2>&1; run=$$?; \
	  if [ $$run -eq 0 ] && grep -qx 'BENCH PASS' $$log; then echo "random start: seed $$seed, $$order first, passed"; \
	  else echo "random start: seed $$seed, $$order first, failed (exit $$run), see $$log"; \
	    grep -m 5 -E 'BENCH FAIL|ERROR' $$log; status=1; fi; \
	done; done; exit $$status
