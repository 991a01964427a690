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
	  +test=xcheck +period_ns=1.176 > $(FOUR_STATE_DIR)/xcheck.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/xcheck.log; exit 1; }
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
	    $$run +period_ns=1.176 > $(FOUR_STATE_DIR)/$$name.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/$$name.log; then echo "four-state: $$run passed"; \
	  else echo "four-state: $$run failed, see $(FOUR_STATE_DIR)/$$name.log"; status=1; fi; \
	done; exit $$status; }

# The reset tests from a random start state of every flop and memory of the design
bench-random-start:
	@mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(FOUR_STATE_FILES) > $(FOUR_STATE_DIR)/files.f
	poppy sim -f $(FOUR_STATE_DIR)/files.f --top tb_pifo --seed $(FOUR_STATE_SEED) --timescale 1ns/1ps \
	  --two-state=random:$(FOUR_STATE_SEED) --two-state-module pifo_sched \
	  +test=resets +period_ns=1.176 > $(FOUR_STATE_DIR)/random_start.log 2>&1 || { tail -20 $(FOUR_STATE_DIR)/random_start.log; exit 1; }
	@grep -qx 'BENCH PASS' $(FOUR_STATE_DIR)/random_start.log || { tail -20 $(FOUR_STATE_DIR)/random_start.log; exit 1; }
	@echo "bench-random-start: the resets run passed from a random start"
