# BOUNDED CHECKS OF THE LISTED MISSES
# The tied pins that the equivalence check ends with no answer are decided by a bounded check from reset with
# Yosys and ABC, and each trace is replayed in Poppy with every register unknown at power-up. Cell models come
# from the Liberty files that synthesis maps to. Poppy runs on two threads; the miter and the search on one.
EQUIV_BOUNDED_DIR = $(realpath $(BUILD))/equiv-bounded
EQUIV_BOUNDED_MODELS = gatesyn models $(addprefix --lib ,$(SLOW_LIBS)) -o {out}
EQUIV_BOUNDED_SIMULATE = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -nospecify -f {files} --top {top}

define equiv-bounded-run
	python3 tests/equiv/bounded.py --list tests/equiv/mutants.txt --job $(EQUIV_DIR) --work $(1) \
	  --cell-models '$(EQUIV_BOUNDED_MODELS)' --simulate '$(EQUIV_BOUNDED_SIMULATE)' $(2)
endef

# Each listed miss must end in a found difference; about 45 minutes for the seven entries (run 030)
.PHONY: equiv-bounded equiv-bounded-bad
equiv-bounded: equiv
	$(call equiv-bounded-run,$(EQUIV_BOUNDED_DIR))

# The first entry's check on the netlist with no pin tied finds no difference, so it must fail; about 20
# minutes with the search cut at 900 s
EQUIV_BOUNDED_BAD = --untied --entry 'u_sched.level_count[1][2]/D 1' --bmc-seconds 900

equiv-bounded-bad: equiv
	@if $(call equiv-bounded-run,$(EQUIV_BOUNDED_DIR)-bad,$(EQUIV_BOUNDED_BAD)); then \
	  echo "equiv-bounded-bad: the untied netlist passed"; exit 1; \
	else echo "equiv-bounded-bad: the untied netlist failed, as it must"; fi
