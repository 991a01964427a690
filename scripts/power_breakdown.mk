# POWER BREAKDOWN
# Where the standard cells' power goes at full load and idle, on the grade's final layout with the windowed
# dumps of own-idle-ratio, at TT and SS. It is no own check: it fails only when its own sums do not add up to the
# session's figures or to those of the idle ratio's log. Another layout and its dumps, from one folder that holds
# 6_final.def, 6_final.v, 6_final.spef, workload.window.vcd, idle.window.vcd and idle_ratio.log:
#   make power-breakdown GRADE=1000 POWER_FROM=FOLDER POWER_OUT=FOLDER
POWER_FROM ?=
ifeq ($(strip $(POWER_FROM)),)
POWER_LAYOUT ?= $(LAYOUT)/6_final
POWER_DUMPS ?= $(OWN_OUT)/idle_ratio
POWER_IDLE_LOG ?= $(OWN_OUT)/idle_ratio.log
else
POWER_LAYOUT ?= $(POWER_FROM)/6_final
POWER_DUMPS ?= $(POWER_FROM)
POWER_IDLE_LOG ?= $(POWER_FROM)/idle_ratio.log
endif
POWER_OUT ?= $(OWN_OUT)/power_breakdown
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --def $(POWER_LAYOUT).def --netlist $(POWER_LAYOUT).v \
  --parasitics $(POWER_LAYOUT).spef $(OWN_LEFS) --corner TT "$(OWN_TYPICAL_LIBS)" --corner SS "$(OWN_SLOW_LIBS)" \
  --sdc $(FUNC_SDC) --design $(DESIGN_JSON) --activity workload=$(POWER_DUMPS)/workload.window.vcd \
  --activity idle=$(POWER_DUMPS)/idle.window.vcd --idle-ratio $(POWER_IDLE_LOG) \
  --limits signoff/$(TOP).limits.toml --tool '$(OWN_SESSION)' --sessions $(OWN_THREADS)

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@$(POWER_BREAKDOWN) --work $(POWER_OUT) > $(POWER_OUT)/power_breakdown.log 2>&1; status=$$?; \
	  cat $(POWER_OUT)/power_breakdown.log; exit $$status
