# EQUIVALENCE WITH THE LAST RELEASE
# The release RTL is proved equal to release 2.1's RTL at every output and macro pin, in a chain on the netlist
# that synthesis makes of it at the grade:
#   1. the synthesized netlist is proved equal to the release RTL (the job of equiv-run, in equiv-synth);
#   2. a copy of it gets release 2.1's names for the registers that commit 39b1a88 moved into the flows'
#      generate blocks (tests/equiv/previous_names.txt), by scripts/rename_registers.py, which checks that the
#      renaming is one to one and that the copy with the renaming undone is the netlist byte for byte;
#   3. the renamed copy is proved equal to release 2.1's RTL, from its commit with the same file list, with the
#      same job as in equiv-run. eqcheck pairs registers by name, and without step 2 it ends with no answer.
PREVIOUS_COMMIT ?= 83ec8fd
PREVIOUS_NAMES ?= tests/equiv/previous_names.txt
PREVIOUS_RTL = $(realpath $(BUILD))/previous/$(PREVIOUS_COMMIT)
PREVIOUS_EQUIV_DIR = $(realpath $(BUILD))/equiv-previous-$(PREVIOUS_COMMIT)

.PHONY: equiv-previous equiv-previous-bad
equiv-previous: EQUIV_DIR = $(realpath $(BUILD))/equiv-synth
equiv-previous: $(SYNTH_NETLIST)
	@rm -rf $(PREVIOUS_RTL) $(PREVIOUS_EQUIV_DIR) && mkdir -p $(PREVIOUS_RTL) $(PREVIOUS_EQUIV_DIR)/in
	@echo "equiv-previous: 1. the synthesized netlist against the RTL"
	$(call equiv-run,$(SYNTH_NETLIST))
	@echo "equiv-previous: 2. release $(PREVIOUS_COMMIT)'s names"
	python3 scripts/rename_registers.py --netlist $(SYNTH_NETLIST) --rules $(PREVIOUS_NAMES) \
	  --out $(PREVIOUS_EQUIV_DIR)/renamed.v --table $(PREVIOUS_EQUIV_DIR)/renamed.txt
	@echo "equiv-previous: 3. the renamed netlist against release $(PREVIOUS_COMMIT)'s RTL"
	git archive $(PREVIOUS_COMMIT) rtl | tar -x -C $(PREVIOUS_RTL)
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) --remove-port scan_out \
	  --findings $(PREVIOUS_EQUIV_DIR)/findings.txt -o $(PREVIOUS_EQUIV_DIR)/in/reference.v \
	  $(addprefix $(PREVIOUS_RTL)/rtl/,$(notdir $(RTL_FILES))) > $(PREVIOUS_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(PREVIOUS_EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv.py job --top $(TOP) --netlist $(PREVIOUS_EQUIV_DIR)/renamed.v --libs "$(SLOW_LIBS) $(MACRO_LIB)" \
	  --stages $(realpath $(BUILD))/synth --out $(PREVIOUS_EQUIV_DIR) --threads $(THREADS)
	cd $(PREVIOUS_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(PREVIOUS_EQUIV_DIR)/status; \
	  tail -5 $(PREVIOUS_EQUIV_DIR)/eqcheck.log
	python3 tools/equiv.py verdict --out $(PREVIOUS_EQUIV_DIR) --status $$(cat $(PREVIOUS_EQUIV_DIR)/status)

# Bad cases, each of which must end in a found difference (eqcheck's exit 1) at step 3:
#   - release 1.3's RTL, which reads another ID;
#   - a copy of the release RTL in which flow 5's count falls by two on a take (tests/equiv/previous_bad_count.patch),
#     synthesized into a build folder of its own. The recipe is expanded before that folder is made, so its paths
#     are relative.
PREVIOUS_BAD_BUILD = $(BUILD)/previous-bad
PREVIOUS_BAD_PATCH := tests/equiv/previous_bad_count.patch

equiv-previous-bad: $(SYNTH_NETLIST)
	@if $(MAKE) --no-print-directory equiv-previous PREVIOUS_COMMIT=3df3b0b; then \
	  echo "equiv-previous-bad: the netlist passed against release 1.3's RTL"; exit 1; fi; \
	test "$$(cat $(BUILD)/equiv-previous-3df3b0b/status)" = 1 \
	  || { echo "equiv-previous-bad: against release 1.3's RTL the check failed with no difference found"; exit 1; }; \
	echo "equiv-previous-bad: the netlist failed against release 1.3's RTL, as it must"
	@rm -rf $(PREVIOUS_BAD_BUILD) && mkdir -p $(PREVIOUS_BAD_BUILD)/src && cp -r rtl $(PREVIOUS_BAD_BUILD)/src/
	patch -s -p1 -d $(PREVIOUS_BAD_BUILD)/src < $(PREVIOUS_BAD_PATCH)
	@if $(MAKE) --no-print-directory BUILD=$(PREVIOUS_BAD_BUILD) \
	  RTL_FILES="$(addprefix $(PREVIOUS_BAD_BUILD)/src/,$(RTL_FILES))" equiv-previous; then \
	  echo "equiv-previous-bad: the changed count passed against release 2.1's RTL"; exit 1; fi; \
	test "$$(cat $(PREVIOUS_BAD_BUILD)/equiv-previous-$(PREVIOUS_COMMIT)/status)" = 1 \
	  || { echo "equiv-previous-bad: for the changed count the check failed with no difference found"; exit 1; }; \
	echo "equiv-previous-bad: the changed count failed against release 2.1's RTL, as it must"
