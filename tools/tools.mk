# SYNTHESIS
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L
SYNTH_TOOL_SOURCES := tools/tools.mk tools/synth.tcl

define synth-run
	@mkdir -p $(BUILD)/synth
	SYNTH_OUT=$(BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIB)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" \
	SYNTH_DONT_USE=$(DONT_USE) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	gatesyn tools/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/synth/synth.log || true
endef

# LAYOUT
# OpenROAD's command line. The hooks hold this tool's own commands and options, and the stages source them
# at named points.
PNR := laypnr -no_splash -threads $(THREADS) -exit
PNR_HOOK_DIR := tools/hooks
PNR_TOOL_SOURCES := tools/tools.mk $(wildcard $(PNR_HOOK_DIR)/*.tcl)

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real build folder with
# its inputs one folder below. Scan is compared in functional mode, without the scan outputs. Only a full proof of
# every output and macro pin passes: a difference, no answer, a time-out or an unread report fails.
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_MUTANTS_DIR = $(realpath $(BUILD))/equiv-mutants

define equiv-run
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv.py job --top $(TOP) --netlist $(1) --libs "$(SLOW_LIBS) $(MACRO_LIB)" \
	  --stages $(realpath $(BUILD))/synth --out $(EQUIV_DIR) --threads $(THREADS)
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(EQUIV_DIR)/status; tail -5 $(EQUIV_DIR)/eqcheck.log
	python3 tools/equiv.py verdict --out $(EQUIV_DIR) --status $$(cat $(EQUIV_DIR)/status)
endef

# Each tied pin of tests/equiv/mutants.txt, in the netlist of the last equiv-run, must fail the check
define equiv-mutants-run
	python3 tests/equiv/mutants.py --list tests/equiv/mutants.txt --job $(EQUIV_DIR) --work $(EQUIV_MUTANTS_DIR) \
	  --run 'eqcheck --config job.yaml > eqcheck.log 2>&1' --differs 1
endef
