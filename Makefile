TOP := pifo_sched
BUILD := build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

# DESIGN
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/pifo_sched.func.sdc
SHIFT_SDC := constraints/pifo_sched.shift.sdc
SDC_SOURCES := $(FUNC_SDC) $(SHIFT_SDC) constraints/pifo_sched.crossings.sdc

# KIT
LIB_DIR := $(PLATFORM)/lib/NLDM
# The libraries of the slow corner: LVT with its registers and gates, RVT and SLVT logic
SLOW_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(filter-out %_SEQ_RVT_SS_nldm_220123.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))) \
  $(sort $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef

# RESULTS
APPROVED := $(BUILD)/cells/approved.txt
DONT_USE := $(BUILD)/cells/dont_use.txt
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT := $(BUILD)/layout
FLOORPLAN_DB := $(LAYOUT)/1_floorplan.odb
POWER_DB := $(LAYOUT)/2_power.odb
PLACE_DB := $(LAYOUT)/3_place.odb
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all cells synth floorplan power place equiv early check-layout check-bad-case pictures layout-script FORCE
all: place

# $(call stamp,NAME,FILES,WORDS) rewrites the stamp only when the content of the files or the words changes, so
# a stage is redone after a real change and never after a touch or a fresh checkout.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(sort $(2)) | sed 's/ .*//'; echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).next
	@if cmp -s $(STAMPS)/$(1).next $(STAMPS)/$(1); then rm $(STAMPS)/$(1).next; \
	  else mv $(STAMPS)/$(1).next $(STAMPS)/$(1); echo "$(1): inputs changed"; fi
endef

# CELL LISTS
cells: $(DONT_USE)

$(STAMPS)/cells: scripts/cell_list.py FORCE
	$(call stamp,cells,scripts/cell_list.py $(wildcard $(LIB_DIR)/*_SS_*) $(CELL_LEFS),$(PLATFORM))

$(DONT_USE) $(APPROVED) &: $(STAMPS)/cells
	python3 scripts/cell_list.py --platform $(PLATFORM) --out $(BUILD)/cells

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: $(DONT_USE) FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json or RTL_FILES)"; exit 1; }
	$(call stamp,synth,$(RTL_FILES) $(SDC_SOURCES) $(DONT_USE) $(SYNTH_TOOL_SOURCES),$(TOP) $(SLOW_LIBS) $(MACRO_LIB))

$(SYNTH_NETLIST): $(STAMPS)/synth
	$(synth-run)

# LAYOUT
# Each stage reads the database of the one before and writes its own database, DEF and reports.
export FLOW_TOP := $(TOP)
export FLOW_LAYOUT := $(LAYOUT)
export FLOW_NETLIST := $(SYNTH_NETLIST)
export FLOW_SLOW_LIBS := $(SLOW_LIBS) $(MACRO_LIB)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_PLATFORM := $(PLATFORM)
export FLOW_HOOKS := $(PNR_HOOKS)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_SOURCES) $(PNR_TOOL_SOURCES)

define layout-run
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	$(PNR) flow/$(1).tcl > $(LAYOUT)/logs/$(1).log 2>&1 || { tail -30 $(LAYOUT)/logs/$(1).log; exit 1; }
	@grep -h '^flow:' $(LAYOUT)/logs/$(1).log || true
endef

floorplan: $(FLOORPLAN_DB)
$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call stamp,floorplan,$(SYNTH_NETLIST) $(DONT_USE) flow/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_COMMON),$(FLOW_LEFS) $(FLOW_SLOW_LIBS))
$(FLOORPLAN_DB): $(STAMPS)/floorplan
	$(call layout-run,floorplan)

power: $(POWER_DB)
$(STAMPS)/power: $(FLOORPLAN_DB) FORCE
	$(call stamp,power,$(FLOORPLAN_DB) flow/power.tcl $(LAYOUT_COMMON),)
$(POWER_DB): $(STAMPS)/power
	$(call layout-run,power)

place: $(PLACE_DB)
$(STAMPS)/place: $(POWER_DB) FORCE
	$(call stamp,place,$(POWER_DB) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON),)
$(PLACE_DB): $(STAMPS)/place
	$(call layout-run,place)

# A script of one's own in a stage's setting: make layout-script SCRIPT=file.tcl
layout-script:
	$(PNR) $(SCRIPT)

# PICTURES
pictures: $(PLACE_DB)
	FLOW_PICTURE=3_place QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }

# CHECKS
CHECK_LEFS := $(foreach lef,$(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

check-layout: $(PLACE_DB)
	python3 scripts/check_layout.py --def $(LAYOUT)/3_place.def --settings flow/settings.tcl \
	  --floorplan $(LAYOUT)/reports/floorplan.json $(CHECK_LEFS)

# The check must pass a small good layout and fail the same layout with one macro turned to R180
CASE := $(BUILD)/cases/layout
check-bad-case:
	python3 tests/cases/layout/make_case.py --lef $(MACRO_LEF) --out $(CASE)
	python3 scripts/check_layout.py --def $(CASE)/good.def --settings flow/settings.tcl \
	  --floorplan $(CASE)/floorplan.json $(CHECK_LEFS)
	@if python3 scripts/check_layout.py --def $(CASE)/bad.def --settings flow/settings.tcl \
	  --floorplan $(CASE)/floorplan.json $(CHECK_LEFS); then \
	  echo "check-bad-case: the layout check passed a bad layout"; exit 1; \
	else echo "check-bad-case: the layout check failed the bad layout, as it must"; fi

# SIGN-OFF
EARLY_OUT := $(BUILD)/signoff/early
early: $(PLACE_DB)
	signoff run signoff/$(TOP).toml --early $(LAYOUT)/3_place.def --out $(EARLY_OUT)

# Equivalence of the last netlist of the flow with the RTL
equiv: $(PLACE_DB)
	$(call equiv-run,$(LAYOUT)/3_place.v)

FORCE:
