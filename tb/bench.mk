# TESTBENCH
# The two-state build takes Verilator's options, as sign-off builds the bench; the tool layer names the compiler
BENCH_COMPILE ?= verilator
BENCH_DIR := $(BUILD)/tb
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)
# The core clock's period of the grade that is built
BENCH_PERIOD := $(PERIOD_NS)
BENCH_MODELS := rtl/macro_models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv
BENCH_FILES := $(RTL_FILES) $(BENCH_MODELS) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# $(call bench-runs,PERIOD,LOG PREFIX) runs every plusargs entry of design.json at the period, as sign-off runs them
define bench-runs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	{ status=0; while read -r run; do \
	  name=$(2)$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_BIN) $$run +period_ns=$(1) > $(BENCH_DIR)/$$name.log 2>&1; \
	  if grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log || ! grep -qx 'BENCH PASS' $(BENCH_DIR)/$$name.log; then \
	    echo "bench: $$run at $(1) ns failed, see $(BENCH_DIR)/$$name.log"; grep -m 5 'BENCH FAIL' $(BENCH_DIR)/$$name.log; status=1; \
	  else echo "bench: $$run at $(1) ns passed"; fi; \
	done; exit $$status; }
endef

.PHONY: bench bench-drift
bench: $(BENCH_BIN)
	$(call bench-runs,$(BENCH_PERIOD),)

# At 1.000 ns the core and fabric clocks keep a 5:2 ratio, so the crossing meets only two alignments. A period
# 2 ps shorter, with a whole number of ps in its half, lets the edges drift through 1,250 of them.
BENCH_DRIFT_PERIOD_850 := 1.174
BENCH_DRIFT_PERIOD_1000 := 0.998
bench-drift: $(BENCH_BIN)
	$(call bench-runs,$(BENCH_DRIFT_PERIOD_$(GRADE)),drift_)

$(BENCH_BIN): $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_COMPILE) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top $(BENCH_TOP) \
	  --timescale 1ns/1ps -j 4 -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }
