# OWN CHECKS
# They read the final layout. Before routing, name an earlier stage and let the parasitics be estimated, as in
# make own-checks OWN_STAGE=4_cts OWN_PARASITICS=placement
include tools/own_checks_tools.mk

OWN_THREADS ?= 4
OWN_STAGE ?= 6_final
OWN_DEF ?= $(LAYOUT)/$(OWN_STAGE).def
OWN_NETLIST ?= $(LAYOUT)/$(OWN_STAGE).v
OWN_PARASITICS ?= $(LAYOUT)/$(OWN_STAGE).spef
# The chains are stitched at placement, so an ECO layout keeps its frozen layout's
OWN_CHAINS ?= $(FROZEN_BUILD)/layout/reports/scan_chains.txt
# Sign-off's own extraction at the fast corner, for the hold check
OWN_FAST_PARASITICS ?= $(SIGNOFF_OUT)/parasitics/FF.spef
OWN_OUT := $(BUILD)/checks
OWN_CASES := $(OWN_OUT)/cases
OWN_NAMES := utilization clock-report census idle-ratio idle-gating gate-pulses macro-hold scan-flush random-start

# Corners in one word each: the cells of the slow corner's libraries, with the typical-only macro view
OWN_SLOW_LIBS = $(SLOW_LIBS) $(MACRO_LIB)
OWN_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS)) $(MACRO_LIB)
OWN_FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS)) $(MACRO_LIB)
OWN_CORNERS = --corner SS "$(OWN_SLOW_LIBS)" --corner TT "$(OWN_TYPICAL_LIBS)" --corner FF "$(OWN_FAST_LIBS)"
OWN_LEFS = $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF),--lef $(lef))
# The layout tool's command line for the timing and power sessions, unless the tool layer names one
OWN_SESSION ?= openroad -no_splash -threads 1 -exit
OWN_MODELS = --cell-models '$(OWN_CELL_MODELS)' --model rtl/macro_models/fakeregfile_128x64.sv \
  --gate-model tb/cells/ICGx2_ASAP7_75t_L.sv --simulate '$(OWN_SIMULATE)'

# $(call own-run,NAME,COMMAND) keeps the output in the check's log and passes on its exit status
define own-run
	@mkdir -p $(OWN_OUT)
	@$(2) > $(OWN_OUT)/$(1).log 2>&1; status=$$?; cat $(OWN_OUT)/$(1).log; exit $$status
endef

OWN_UTILIZATION = python3 scripts/utilization.py $(OWN_LEFS) --settings flow/settings.tcl
OWN_CLOCK_REPORT = python3 scripts/clock_report.py --def $(OWN_DEF) $(OWN_LEFS) --parasitics $(OWN_PARASITICS) \
  --platform $(PLATFORM) --tool '$(OWN_SESSION)' --sessions $(OWN_THREADS)
OWN_CENSUS = python3 scripts/census.py --approved $(APPROVED) --macro fakeregfile_128x64 $(OWN_CENSUS_GROUPS)
OWN_IDLE_RATIO = python3 scripts/idle_ratio.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) $(OWN_LEFS) $(OWN_CORNERS) \
  --sdc $(FUNC_SDC) --parasitics $(OWN_PARASITICS) --platform $(PLATFORM) --tool '$(OWN_SESSION)' \
  --sessions $(OWN_THREADS) --period-ns $(BENCH_PERIOD) --design $(DESIGN_JSON)
OWN_MACRO_HOLD = python3 scripts/macro_hold.py --def $(OWN_DEF) --netlist $(OWN_NETLIST) $(OWN_LEFS) \
  --corner FF "$(OWN_FAST_LIBS)" --parasitics $(OWN_FAST_PARASITICS) --settings flow/settings.tcl \
  --tool '$(OWN_SESSION)' --sessions $(OWN_THREADS)
OWN_SCAN_FLUSH = python3 scripts/scan_flush.py --chains $(OWN_CHAINS) --settings flow/settings.tcl $(OWN_MODELS)

.PHONY: own-checks $(addprefix own-,$(OWN_NAMES)) own-bad-cases $(addprefix own-bad-,$(OWN_NAMES)) own-bad-clock-slew \
  own-bad-idle-ratio-period

# Every check runs, and the target fails if any of them did
own-checks:
	@status=0; for name in $(OWN_NAMES); do $(MAKE) --no-print-directory own-$$name || status=1; done; exit $$status

# The utilization of the layout, then the floorplan check on the same DEF: the outline and its area goal, the
# 65% of the floorplan record, the macro row, the spare grid, the pin sides and the chains
OWN_LAYOUT_CHECK = python3 scripts/check_layout.py --settings flow/settings.tcl \
  --floorplan $(FROZEN_BUILD)/layout/reports/floorplan.json $(foreach lef,$(CELL_LEFS) $(MACRO_LEF),--lef $(lef))
ifeq ($(METAL),1)
OWN_LAYOUT_CHECK += --bound-spares $(LAYOUT)/reports/metal_binding.txt
endif
own-utilization:
	$(call own-run,utilization,sh -c '$(OWN_UTILIZATION) --def $(OWN_DEF) && $(OWN_LAYOUT_CHECK) --def $(OWN_DEF)')

own-clock-report:
	$(call own-run,clock_report,$(OWN_CLOCK_REPORT) $(OWN_CORNERS) --mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC) \
	  --settings flow/settings.tcl --work $(OWN_OUT)/clock_report)

own-census:
	$(call own-run,census,$(OWN_CENSUS) --netlist $(OWN_NETLIST))

own-idle-ratio:
	$(call own-run,idle_ratio,$(OWN_IDLE_RATIO) $(OWN_MODELS) --dump '$(OWN_SIM_DUMP)' --work $(OWN_OUT)/idle_ratio)

# The idle run with the clock-gate check at RTL and on the synthesized and the final netlist; CI runs the RTL alone
OWN_IDLE_GATING = python3 scripts/idle_gating.py --design $(DESIGN_JSON) --period-ns $(BENCH_PERIOD) $(OWN_MODELS)
OWN_IDLE_RTL = --rtl $(foreach model,$(BENCH_MODELS),--rtl-model $(model))
own-idle-gating:
	$(call own-run,idle_gating,$(OWN_IDLE_GATING) $(OWN_IDLE_RTL) --netlist synthesis=$(SYNTH_NETLIST) \
	  --netlist final=$(OWN_NETLIST) --jobs 3 --work $(OWN_OUT)/idle_gating)

.PHONY: own-idle-gating-rtl
own-idle-gating-rtl: $(GRADE_DESIGN)
	$(call own-run,idle_gating_rtl,$(OWN_IDLE_GATING) $(OWN_IDLE_RTL) --work $(OWN_OUT)/idle_gating_rtl)

# The workload run with the pulse check of the 133 gates below the root gates, at RTL and on the synthesized and
# the final netlist; CI runs the RTL alone. The workload never drops a descriptor or overflows the requests, so
# the registers and review runs go with it for the drop and overflow gates.
OWN_PULSE_TESTS = --test workload --test registers --test review
OWN_GATE_PULSES = python3 scripts/gate_pulses.py --design $(DESIGN_JSON) --period-ns $(BENCH_PERIOD) $(OWN_MODELS) \
  --start '$(OWN_KNOWN_START)'
OWN_PULSES_RTL = --rtl $(foreach model,$(BENCH_MODELS),--rtl-model $(model))
own-gate-pulses:
	$(call own-run,gate_pulses,$(OWN_GATE_PULSES) $(OWN_PULSE_TESTS) $(OWN_PULSES_RTL) \
	  --netlist synthesis=$(SYNTH_NETLIST) --netlist final=$(OWN_NETLIST) --jobs 3 --work $(OWN_OUT)/gate_pulses)

.PHONY: own-gate-pulses-rtl
own-gate-pulses-rtl: $(GRADE_DESIGN)
	$(call own-run,gate_pulses_rtl,$(OWN_GATE_PULSES) $(OWN_PULSE_TESTS) $(OWN_PULSES_RTL) --jobs 3 \
	  --work $(OWN_OUT)/gate_pulses_rtl)

# Every input pin of the macros but their clocks against the flow's hold margin, at FF in both modes
own-macro-hold:
	$(call own-run,macro_hold,$(OWN_MACRO_HOLD) --mode func $(FUNC_SDC) --mode shift $(SHIFT_SDC) \
	  --work $(OWN_OUT)/macro_hold)

own-scan-flush:
	$(call own-run,scan_flush,$(OWN_SCAN_FLUSH) --netlist $(OWN_NETLIST) --work $(OWN_OUT)/scan_flush)

# Every reset case of the testbench from random start states, with three seeds and three orders of the pins
own-random-start:
	$(call own-run,random_start,$(MAKE) --no-print-directory bench-random-start)

# BAD CASES
# Each check must fail on its bad case, and on the fault that the case holds.
# $(call own-expect-fail,NAME,COMMAND,MESSAGE)
define own-expect-fail
	@mkdir -p $(OWN_CASES)
	@if $(2) > $(OWN_CASES)/$(1).log 2>&1; then cat $(OWN_CASES)/$(1).log; \
	  echo "own-bad-$(1): the check passed its bad case"; exit 1; fi
	@if ! grep -q -F '$(3)' $(OWN_CASES)/$(1).log; then cat $(OWN_CASES)/$(1).log; \
	  echo "own-bad-$(1): the check failed its bad case, but not on the fault ($(3))"; exit 1; fi
	@grep -F '$(3)' $(OWN_CASES)/$(1).log
	@echo "own-bad-$(1): the check failed its bad case, as it must"
endef

own-bad-cases:
	@status=0; for name in $(OWN_NAMES); do $(MAKE) --no-print-directory own-bad-$$name || status=1; done; exit $$status

own-bad-utilization:
	python3 tests/cases/utilization/make_case.py --out $(OWN_CASES)/utilization
	$(OWN_UTILIZATION) --def $(OWN_CASES)/utilization/good.def
	$(call own-expect-fail,utilization,$(OWN_UTILIZATION) --def $(OWN_CASES)/utilization/bad.def,no LEF gives the size of 1 masters: fakeregfile_256x64)

own-bad-census:
	python3 tests/cases/census/make_case.py --out $(OWN_CASES)/census
	$(OWN_CENSUS) --netlist $(OWN_CASES)/census/good.v
	$(call own-expect-fail,census,$(OWN_CENSUS) --netlist $(OWN_CASES)/census/bad.v,DFFHQNx1_ASAP7_75t_SL is not on the approved list)
	$(OWN_CENSUS) --netlist $(OWN_CASES)/census/spares.v --group 'spare=spare_.*'
	$(call own-expect-fail,census-spares,$(OWN_CENSUS) --netlist $(OWN_CASES)/census/bad_spares.v --group 'spare=spare_.*',FAIL census: spare holds spare_1_)

# The layout's own clocks against targets of 1 ps, at one corner and mode
OWN_TIGHT_TARGETS := 1 / 1  over: skew, insertion
own-bad-clock-report: own-bad-clock-slew
	python3 tests/cases/clock_report/make_case.py --settings flow/settings.tcl --out $(OWN_CASES)/clock_report
	$(call own-expect-fail,clock-report,$(OWN_CLOCK_REPORT) --corner TT "$(OWN_TYPICAL_LIBS)" --mode func $(FUNC_SDC) \
	  --settings $(OWN_CASES)/clock_report/settings.tcl --work $(OWN_CASES)/clock_report/work,$(OWN_TIGHT_TARGETS))

# The same clocks against a slew limit of 1 ps in functional mode, with shift mode's SDC stripped of its limit.
# Both must fail, the second because a mode without a limit is never taken as a pass.
OWN_SLEW_CASE := $(OWN_CASES)/clock_slew
own-bad-clock-slew:
	python3 tests/cases/clock_report/make_case.py --tight-sdc $(FUNC_SDC) --open-sdc $(SHIFT_SDC) --out $(OWN_SLEW_CASE)
	$(call own-expect-fail,clock-slew,$(OWN_CLOCK_REPORT) --corner TT "$(OWN_TYPICAL_LIBS)" \
	  --mode func $(OWN_SLEW_CASE)/tight.$(notdir $(FUNC_SDC)) --mode shift $(OWN_SLEW_CASE)/open.$(notdir $(SHIFT_SDC)) \
	  --settings flow/settings.tcl --work $(OWN_SLEW_CASE)/work,over the limit of 1 ps)
	@grep -F 'sets no slew limit on the clock paths' $(OWN_CASES)/clock-slew.log \
	  || { echo "own-bad-clock-slew: shift mode without a clock slew limit was not failed"; exit 1; }
	@echo "own-bad-clock-slew: shift mode without a clock slew limit failed, as it must"

# The workload's activity taken for the idle run too gives a ratio of one. It reuses the dumps of own-idle-ratio.
own-bad-idle-ratio: own-bad-idle-ratio-period
	$(call own-expect-fail,idle-ratio,$(OWN_IDLE_RATIO) --activity idle=$(OWN_OUT)/idle_ratio/workload.window.vcd \
	  --activity workload=$(OWN_OUT)/idle_ratio/workload.window.vcd --work $(OWN_CASES)/idle_ratio,FAIL idle_ratio: standard cells draw 100.0%)

# The dumps of own-idle-ratio read against the other grade's constraints, so at another clk period
OWN_OTHER_GRADE = $(firstword $(filter-out $(GRADE),$(GRADES)))
own-bad-idle-ratio-period:
	$(call own-expect-fail,idle-ratio-period,env PIFO_GRADE=$(OWN_OTHER_GRADE) $(OWN_IDLE_RATIO) \
	  --activity idle=$(OWN_OUT)/idle_ratio/idle.window.vcd --activity workload=$(OWN_OUT)/idle_ratio/workload.window.vcd \
	  --work $(OWN_CASES)/idle_ratio_period,FAIL idle_ratio: the clk period in the dumps is more than 1% off the SDC)

# The root gate of the flow queues held open in a copy of the final netlist, so its clock runs through the
# idle stretch
own-bad-idle-gating:
	python3 tests/cases/idle_gating/make_case.py --netlist $(OWN_NETLIST) --unit flowq --out $(OWN_CASES)/idle_gating
	$(call own-expect-fail,idle-gating,$(OWN_IDLE_GATING) --netlist open_gate=$(OWN_CASES)/idle_gating/open_gate.v \
	  --work $(OWN_CASES)/idle_gating/work,u_flowq clock rose)

# In copies of the final netlist, the gate of flow 37, which the workload sends on, held open, and the raise
# counter's gate held shut
own-bad-gate-pulses:
	python3 tests/cases/gate_pulses/make_case.py --netlist $(OWN_NETLIST) --gate 'u_flowq.g_flow[37].u_gate' \
	  --held open --out $(OWN_CASES)/gate_pulses
	$(call own-expect-fail,gate-pulses,$(OWN_GATE_PULSES) --netlist open_gate=$(OWN_CASES)/gate_pulses/open_gate.v \
	  --work $(OWN_CASES)/gate_pulses/open,u_flowq.g_flow[37].u_gate pulsed on)
	python3 tests/cases/gate_pulses/make_case.py --netlist $(OWN_NETLIST) --gate u_csr.u_raise_gate --held shut \
	  --out $(OWN_CASES)/gate_pulses
	$(call own-expect-fail,gate-pulses-shut,$(OWN_GATE_PULSES) --netlist shut_gate=$(OWN_CASES)/gate_pulses/shut_gate.v \
	  --work $(OWN_CASES)/gate_pulses/shut,u_csr.u_raise_gate stayed shut on)

# Functional mode gives the macros' clock pins an ideal latency of 300 ps, the clock's insertion target, as a
# budget set before the tree would. It replaces the propagated arrival there and makes every macro capture late.
# Shift mode gets a false path for hold into every macro, which must fail too, since a pin without a hold check
# is never taken as a pass.
OWN_HOLD_CASE := $(OWN_CASES)/macro_hold
own-bad-macro-hold:
	python3 tests/cases/macro_hold/make_case.py --settings flow/settings.tcl --late-sdc $(FUNC_SDC) \
	  --open-sdc $(SHIFT_SDC) --out $(OWN_HOLD_CASE)
	$(call own-expect-fail,macro-hold,$(OWN_MACRO_HOLD) --mode func $(OWN_HOLD_CASE)/late.$(notdir $(FUNC_SDC)) \
	  --mode shift $(OWN_HOLD_CASE)/open.$(notdir $(SHIFT_SDC)) --work $(OWN_HOLD_CASE)/work,FAIL macro_hold: 10 of 10 macros hold less than)
	@grep -F 'FF shift: ' $(OWN_CASES)/macro-hold.log | grep -F 'have no hold check' \
	  || { echo "own-bad-macro-hold: shift mode without hold checks at the macros was not failed"; exit 1; }
	@echo "own-bad-macro-hold: shift mode without hold checks at the macros failed, as it must"

# A flop of chain 5 is passed by in a copy of the netlist, so the chain is one flop short
own-bad-scan-flush:
	python3 tests/cases/scan_flush/make_case.py --netlist $(OWN_NETLIST) --chains $(OWN_CHAINS) --chain 5 \
	  --out $(OWN_CASES)/scan_flush
	$(call own-expect-fail,scan-flush,$(OWN_SCAN_FLUSH) --netlist $(OWN_CASES)/scan_flush/broken.v \
	  --work $(OWN_CASES)/scan_flush/work,FAIL scan_flush: 1 of 16 chains broken: 5)

# A copy of the RTL whose flow queue no longer clears its pending flags in reset must fail the first check
# after the reset
OWN_RESET_CASE := $(OWN_CASES)/random_start
own-bad-random-start:
	@rm -rf $(OWN_RESET_CASE) && mkdir -p $(OWN_RESET_CASE)
	cp -r rtl $(OWN_RESET_CASE)/rtl
	sed -i "/^      pending <= '0;$$/d" $(OWN_RESET_CASE)/rtl/pifo_flowq.sv
	@! cmp -s rtl/pifo_flowq.sv $(OWN_RESET_CASE)/rtl/pifo_flowq.sv || { echo "own-bad-random-start: no line removed"; exit 1; }
	$(call own-expect-fail,random-start,$(MAKE) --no-print-directory bench-random-start FOUR_STATE_SEEDS=1 \
	  RANDOM_START_ORDERS=both FOUR_STATE_DIR=$(OWN_RESET_CASE)/run \
	  RTL_FILES="$(subst rtl/,$(OWN_RESET_CASE)/rtl/,$(RTL_FILES))",pifo_flowq: empty flow)

# The power breakdown reads the same layout and the idle ratio's dumps, but is no own check
include scripts/power_breakdown.mk
