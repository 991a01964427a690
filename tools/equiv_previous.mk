# EQUIVALENCE WITH THE LAST RELEASE
# The synthesized netlist of the changed RTL is proved equal to release 2.1's RTL at every output and macro pin.
# The release's RTL comes from its commit with the same file list. The reference and job are written as in
# equiv-run, with the release's files in place of the current ones.
PREVIOUS_COMMIT ?= 83ec8fd
PREVIOUS_RTL = $(realpath $(BUILD))/previous/$(PREVIOUS_COMMIT)
PREVIOUS_EQUIV_DIR = $(realpath $(BUILD))/equiv-previous-$(PREVIOUS_COMMIT)

.PHONY: equiv-previous equiv-previous-bad
equiv-previous: $(SYNTH_NETLIST)
	@rm -rf $(PREVIOUS_RTL) $(PREVIOUS_EQUIV_DIR) && mkdir -p $(PREVIOUS_RTL) $(PREVIOUS_EQUIV_DIR)/in
	git archive $(PREVIOUS_COMMIT) rtl | tar -x -C $(PREVIOUS_RTL)
	gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIB),--lib $(lib)) --remove-port scan_out \
	  --findings $(PREVIOUS_EQUIV_DIR)/findings.txt -o $(PREVIOUS_EQUIV_DIR)/in/reference.v \
	  $(addprefix $(PREVIOUS_RTL)/,$(RTL_FILES)) > $(PREVIOUS_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(PREVIOUS_EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv.py job --top $(TOP) --netlist $(SYNTH_NETLIST) --libs "$(SLOW_LIBS) $(MACRO_LIB)" \
	  --stages $(realpath $(BUILD))/synth --out $(PREVIOUS_EQUIV_DIR) --threads $(THREADS)
	cd $(PREVIOUS_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(PREVIOUS_EQUIV_DIR)/status; \
	  tail -5 $(PREVIOUS_EQUIV_DIR)/eqcheck.log
	python3 tools/equiv.py verdict --out $(PREVIOUS_EQUIV_DIR) --status $$(cat $(PREVIOUS_EQUIV_DIR)/status)

# Release 1.3's RTL reads another ID, so the same proof against it must fail
equiv-previous-bad: $(SYNTH_NETLIST)
	@if $(MAKE) --no-print-directory equiv-previous PREVIOUS_COMMIT=3df3b0b; then \
	  echo "equiv-previous-bad: the netlist passed against release 1.3's RTL"; exit 1; \
	else echo "equiv-previous-bad: the netlist failed against release 1.3's RTL, as it must"; fi
