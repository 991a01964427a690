TOP := pifo_sched

# SPEED GRADES
# Every grade builds from the same files into a folder of its own, the 850 MHz grade by default:
# make signoff GRADE=1000. The constraints take the grade from the environment and hold the periods in ps.
GRADES := 850 1000
GRADE ?= 850
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is no speed grade; the grades are $(GRADES))
endif
PERIOD_NS_850 := 1.176
PERIOD_NS_1000 := 1.000
PERIOD_NS := $(PERIOD_NS_$(GRADE))
export PIFO_GRADE := $(GRADE)

# RELEASES
# Release 2.4 builds each grade's layout in build/GRADE from the sources. Releases 1.0 to 2.2 are rebuilt from
# their own commits (release 2.3's layouts are release 2.2's):
# make rebuild-1.x and rebuild-2.x
# (EARLIER RELEASES, below). A metal-only ECO on the release layout takes a patch and a fragment by name:
#   make METAL=1 METAL_PATCH=eco/NAME.patch METAL_FRAGMENT=eco/NAME.fragment METAL_REGISTERS='cells' finish
# where the registers are those whose next state the fragment changes, as cell names of the netlist.
# builds the patched copy's results in build/GRADE/metal, from the release's final database.
FROZEN_BUILD := build/$(GRADE)
METAL_BUILD := $(FROZEN_BUILD)/metal
METAL ?= 0
ifeq ($(METAL),1)
ifeq ($(strip $(METAL_PATCH))$(strip $(METAL_FRAGMENT)),)
$(error METAL=1 needs METAL_PATCH=eco/NAME.patch, METAL_FRAGMENT=eco/NAME.fragment and METAL_REGISTERS='cells')
endif
export METAL_REGISTERS
BUILD := $(METAL_BUILD)
SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml -D grade=$(GRADE)
DESIGN_JSON := $(METAL_BUILD)/design.json
# The census counts the spare cells apart, those that the fragment uses apart from those left
OWN_CENSUS_GROUPS := --group 'spare=spare_.*' --spares 'spare_[0-9]+_[0-9]+'
# The picture marks the spares that the fragment uses apart from those left, the used ones drawn last
USED_SPARES = $(shell tail -n +2 $(LAYOUT)/reports/metal_binding.txt 2>/dev/null | cut -f3 | paste -sd'|' -)
PICTURE_PICKS = --def $(FINAL).def --pick '(?!($(USED_SPARES))$$)spare_.*' --pick '$(USED_SPARES)'
else
BUILD := $(FROZEN_BUILD)
SIGNOFF_CONFIG := signoff/$(TOP).toml -D grade=$(GRADE)
DESIGN_JSON := design.json
# The census counts the spare cells apart, each on its tie
OWN_CENSUS_GROUPS := --group 'spare=spare_.*' --spares 'spare_[0-9]+_[0-9]+'
# The picture marks the spare cells
PICTURE_PICKS = --def $(FINAL).def --pick 'spare_.*'
endif
# Each grade's design description is design.json with the grade's core period, so that the bench runs at it
GRADE_DESIGN := $(BUILD)/design.json
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7

# DESIGN
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/pifo_sched.func.sdc
SHIFT_SDC := constraints/pifo_sched.shift.sdc
SDC_SOURCES := $(FUNC_SDC) $(SHIFT_SDC) constraints/pifo_sched.crossings.sdc constraints/pifo_sched.grades.sdc

# KIT
LIB_DIR := $(PLATFORM)/lib/NLDM
# The libraries of the slow corner: LVT with its registers and gates, RVT and SLVT logic
SLOW_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(filter-out %_SEQ_RVT_SS_nldm_220123.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*))) \
  $(sort $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)))
# The same cells at the fast and the typical corner
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
MACRO_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavour,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MACRO_LEF := $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The register file has no layout of its own, so its cell stays empty in the GDS
GDS_ALLOW_EMPTY := fakeregfile_.*
PYTHON_EXE ?= python3

# RESULTS
APPROVED := $(BUILD)/cells/approved.txt
DONT_USE := $(BUILD)/cells/dont_use.txt
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
LAYOUT := $(BUILD)/layout
FLOORPLAN_DB := $(LAYOUT)/1_floorplan.odb
POWER_DB := $(LAYOUT)/2_power.odb
PLACE_DB := $(LAYOUT)/3_place.odb
CTS_DB := $(LAYOUT)/4_cts.odb
GROUTE_DB := $(LAYOUT)/5_1_groute.odb
ROUTE_DB := $(LAYOUT)/5_2_route.odb
ECO_DB := $(LAYOUT)/6_eco.odb
FINAL := $(LAYOUT)/6_final
VIEWS := $(BUILD)/views
STAMPS := $(BUILD)/stamps

include tools/tools.mk

.PHONY: all cells synth floorplan power place cts groute route eco finish gds picture views signoff signoff-run \
  signoff-quick equiv early check-layout check-bad-case pictures layout-script FORCE
all: finish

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
export FLOW_FAST_LIBS := $(FAST_LIBS) $(MACRO_LIB)
export FLOW_TYPICAL_LIBS := $(TYPICAL_LIBS) $(MACRO_LIB)
export FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
export FLOW_DONT_USE := $(DONT_USE)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_PLATFORM := $(PLATFORM)
export FLOW_HOOK_DIR := $(PNR_HOOK_DIR)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_SOURCES) $(PNR_TOOL_SOURCES)

define layout-run
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	$(PNR) flow/$(1).tcl > $(LAYOUT)/logs/$(1).log 2>&1 || { tail -30 $(LAYOUT)/logs/$(1).log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/$(1).log || true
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
	$(call stamp,place,$(POWER_DB) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON),)
$(PLACE_DB): $(STAMPS)/place
	$(call layout-run,place)

cts: $(CTS_DB)
$(STAMPS)/cts: $(PLACE_DB) FORCE
	$(call stamp,cts,$(PLACE_DB) flow/cts.tcl $(LAYOUT_COMMON),$(FLOW_FAST_LIBS))
$(CTS_DB): $(STAMPS)/cts
	$(call layout-run,cts)

# Global routes are judged before the detailed route is started
groute: $(GROUTE_DB)
$(STAMPS)/groute: $(CTS_DB) FORCE
	$(call stamp,groute,$(CTS_DB) flow/groute.tcl $(LAYOUT_COMMON),)
$(GROUTE_DB): $(STAMPS)/groute
	$(call layout-run,groute)

route: $(ROUTE_DB)
$(STAMPS)/route: $(GROUTE_DB) FORCE
	$(call stamp,route,$(GROUTE_DB) flow/route.tcl $(LAYOUT_COMMON),)
$(ROUTE_DB): $(STAMPS)/route
	$(call layout-run,route)

eco: $(ECO_DB)
ifeq ($(METAL),1)
# The metal-only ECO takes the place of the timing ECO. The fragment is resolved against the release 2.0
# netlist and proved on a rewired copy of it before its gates are bound to spares; the changed nets are then
# routed with every other wire held, in a scratch session, and spliced back.
METAL_START := $(FROZEN_BUILD)/layout/6_final
METAL_SCRIPTS := eco/settings.tcl eco/metal_settings.tcl eco/metal.tcl eco/metal_route.tcl eco/metal_load.tcl \
  scripts/def_splice.py
METAL_PROOF := $(LAYOUT)/fragment.proof
$(STAMPS)/metal-fragment: $(SYNTH_NETLIST) FORCE
	$(call stamp,metal-fragment,$(SYNTH_NETLIST) $(METAL_START).v $(METAL_START).def $(METAL_START).spef \
	  $(METAL_FRAGMENT) scripts/metal_fragment.py eco/metal_slack.tcl eco/metal_settings.tcl tools/tools.mk \
	  tools/equiv.py $(LAYOUT_COMMON),$(SLOW_LIBS) $(MACRO_LIB))
$(METAL_PROOF): EQUIV_DIR = $(realpath $(BUILD))/equiv-fragment
$(METAL_PROOF): $(STAMPS)/metal-fragment
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	METAL_START_DB=$(METAL_START).odb METAL_START_SPEF=$(METAL_START).spef METAL_SLACK=$(LAYOUT)/reports/metal_cone_slack.txt \
	  $(PNR) eco/metal_slack.tcl > $(LAYOUT)/logs/metal_slack.log 2>&1 || { tail -30 $(LAYOUT)/logs/metal_slack.log; exit 1; }
	python3 scripts/metal_fragment.py --netlist $(METAL_START).v --libs "$(SLOW_LIBS) $(MACRO_LIB)" \
	  --slack $(LAYOUT)/reports/metal_cone_slack.txt \
	  --fragment $(METAL_FRAGMENT) --out $(LAYOUT)/fragment.txt --netlist-out $(LAYOUT)/fragment.v \
	  > $(LAYOUT)/reports/metal_fragment.txt; status=$$?; cat $(LAYOUT)/reports/metal_fragment.txt; exit $$status
	$(call equiv-run,$(LAYOUT)/fragment.v)
	python3 tools/equiv.py verdict --out $(EQUIV_DIR) --status $$(cat $(EQUIV_DIR)/status) > $@

$(STAMPS)/eco: $(METAL_PROOF) FORCE
	$(call stamp,eco,$(METAL_PROOF) $(LAYOUT)/fragment.txt $(METAL_START).def $(METAL_START).spef $(METAL_SCRIPTS) \
	  $(LAYOUT_COMMON),)
$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	METAL_START_DB=$(METAL_START).odb METAL_START_SPEF=$(METAL_START).spef METAL_RESOLVED=$(LAYOUT)/fragment.txt \
	  $(PNR) eco/metal.tcl > $(LAYOUT)/logs/metal.log 2>&1 || { tail -30 $(LAYOUT)/logs/metal.log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/metal.log
	METAL_UNROUTED_DEF=$(LAYOUT)/6_metal_unrouted.def METAL_CHANGED=$(LAYOUT)/metal_changed.txt \
	  METAL_ROUTED_DEF=$(LAYOUT)/6_metal_routed.def \
	  $(PNR) eco/metal_route.tcl > $(LAYOUT)/logs/metal_route.log 2>&1 || { tail -30 $(LAYOUT)/logs/metal_route.log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/metal_route.log
	python3 scripts/def_splice.py --patched $(LAYOUT)/6_metal_unrouted.def --routed $(LAYOUT)/6_metal_routed.def \
	  --changed $(LAYOUT)/metal_changed.txt --out $(LAYOUT)/6_metal_spliced.def
	METAL_SPLICED_DEF=$(LAYOUT)/6_metal_spliced.def $(PNR) eco/metal_load.tcl > $(LAYOUT)/logs/metal_load.log 2>&1 \
	  || { tail -30 $(LAYOUT)/logs/metal_load.log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/metal_load.log || true
else
$(STAMPS)/eco: $(ROUTE_DB) FORCE
	$(call stamp,eco,$(ROUTE_DB) flow/eco.tcl $(LAYOUT_COMMON),)
$(ECO_DB): $(STAMPS)/eco
	$(call layout-run,eco)
endif

# FINISH
# Final database, DEF, netlist, parasitics and constraints, then the GDS and a picture for the README
finish: $(FINAL).gds $(FINAL).png
$(STAMPS)/finish: $(ECO_DB) FORCE
	$(call stamp,finish,$(ECO_DB) flow/finish.tcl $(LAYOUT_COMMON),)
$(FINAL).def: $(STAMPS)/finish
	$(call layout-run,finish)

gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).def scripts/gds_merge.py
	$(PYTHON_EXE) scripts/gds_merge.py --def $< --lefs "$(FLOW_LEFS)" --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --cells "$(CELL_GDS)" --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@

picture: $(FINAL).png
$(FINAL).png: $(FINAL).gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --gds $< --outline '$(GDS_ALLOW_EMPTY)' --lef $(MACRO_LEF) $(PICTURE_PICKS) --out $@

# VIEWS
# Every view is written from the final stage, Liberty in a session for each corner, since with several corners
# loaded the fast view took the slow clock-to-output. The check then reads them back against the final stage.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_WORK := $(BUILD)/view_work
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef $(VIEW_MODES:%=.%.sdc) $(VIEW_CORNERS:%=_%.lib))

# $(call view-run,LOG,WORDS) runs views.tcl with the words as its environment
define view-run
	@mkdir -p $(VIEWS) $(VIEW_WORK) $(LAYOUT)/logs
	FLOW_VIEWS=$(VIEWS) FLOW_VIEW_WORK=$(VIEW_WORK) $(2) $(PNR) flow/views.tcl > $(LAYOUT)/logs/views_$(1).log 2>&1 \
	  || { tail -30 $(LAYOUT)/logs/views_$(1).log; exit 1; }
	@grep -a -h '^flow:' $(LAYOUT)/logs/views_$(1).log || true
endef

.PHONY: layout-views
layout-views: $(VIEW_WORK)/check.txt
views: layout-views

$(VIEWS)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef: $(VIEWS)/$(TOP).%: $(FINAL).def
	@mkdir -p $(VIEWS)
	cp $(FINAL).$* $@

$(VIEWS)/$(TOP).lef: $(FINAL).def flow/views.tcl flow/settings.tcl
	$(call view-run,lef,FLOW_VIEW=lef)

$(VIEWS)/$(TOP).%.sdc: $(FINAL).def flow/views.tcl constraints/$(TOP).%.sdc $(SDC_SOURCES)
	$(call view-run,$*,FLOW_VIEW=sdc FLOW_VIEW_MODE=$* FLOW_VIEW_SDC=constraints/$(TOP).$*.sdc)

$(VIEWS)/$(TOP)_%.lib: $(FINAL).def flow/views.tcl $(VIEWS)/$(TOP).func.sdc
	$(call view-run,$*,FLOW_VIEW=lib FLOW_VIEW_CORNER=$*)

# Each mode's SDC is read back in a fresh timing session with the views' netlist and parasitics, beside the
# committed one on the final stage, and again in plain OpenSTA, where every port with a budget must be timed.
# The abstract and the slow Liberty are held to the ports.
VIEW_CHECK = python3 scripts/check_views.py --top $(TOP) --final $(FINAL) --settings flow/settings.tcl \
  --lefs "$(FLOW_LEFS)" --libs "$(SLOW_LIBS) $(MACRO_LIB)" \
  $(foreach mode,$(VIEW_MODES),--mode $(mode) constraints/$(TOP).$(mode).sdc) --session '$(PNR)' \
  --open-session 'sta -no_splash -exit'

$(VIEW_WORK)/check.txt: $(VIEW_FILES) scripts/check_views.py scripts/check_views.tcl flow/settings.tcl $(SDC_SOURCES)
	@$(VIEW_CHECK) --views $(VIEWS) --work $(VIEW_WORK)/check > $@.next 2>&1; status=$$?; cat $@.next; \
	  test $$status -eq 0 || exit 1; mv $@.next $@

# The check must fail a copy of the views with a port on the wrong edge, an obstruction over the whole block
# on M8, one setup arc 900 ps too long and a shift SDC that holds the clock gates' test enables, as release 1.0
# wrote it, and name each fault
VIEW_CASE := $(BUILD)/cases/views
.PHONY: views-bad-case
views-bad-case: layout-views
	python3 tests/cases/views/make_case.py --top $(TOP) --views $(VIEWS) --out $(VIEW_CASE)
	@if $(VIEW_CHECK) --views $(VIEW_CASE) --work $(VIEW_CASE)/check > $(VIEW_CASE)/check.log 2>&1; then \
	  cat $(VIEW_CASE)/check.log; echo "views-bad-case: the views check passed broken views"; exit 1; fi
	@while read -r fault; do grep -F -- "$$fault" $(VIEW_CASE)/check.log || { cat $(VIEW_CASE)/check.log; \
	  echo "views-bad-case: the check failed, but not on: $$fault"; exit 1; }; done < $(VIEW_CASE)/faults.txt
	@echo "views-bad-case: the views check failed the broken views on each fault, as it must"

# The pin positions of the grade's final layout, which the integration notes give (generated, committed)
.PHONY: pin-table
pin-table: $(FINAL).def scripts/pin_table.py
	python3 scripts/pin_table.py --def $(FINAL).def --out doc/pins-$(GRADE).csv

# A script of one's own in a stage's setting: make layout-script SCRIPT=file.tcl
layout-script:
	$(PNR) $(SCRIPT)

# PICTURES
PICTURE_STAGE ?= 3_place
pictures:
	FLOW_PICTURE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }

# The global route's congestion map of a stage (global route by default), with its tightest gcells overall,
# in the macro channels, above the macro row and beside the macro pin columns
CONGESTION_STAGE ?= 5_1_groute
.PHONY: congestion
congestion:
	@mkdir -p $(LAYOUT)/logs
	FLOW_PICTURE=$(CONGESTION_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/congestion_picture.tcl \
	  > $(LAYOUT)/logs/congestion.log 2>&1 || { tail -20 $(LAYOUT)/logs/congestion.log; exit 1; }
	python3 scripts/congestion_map.py --table $(LAYOUT)/pictures/$(CONGESTION_STAGE).congestion.csv \
	  --def $(LAYOUT)/$(CONGESTION_STAGE).def --macro fakeregfile_128x64 --macro-size $(MACRO_SIZE) \
	  --out $(LAYOUT)/pictures/$(CONGESTION_STAGE).congestion.png | tee $(LAYOUT)/reports/$(CONGESTION_STAGE).congestion.txt
MACRO_SIZE = $(shell awk '/^  SIZE/ {print $$2 "," $$4; exit}' $(MACRO_LEF))

# CHECKS
CHECK_LEFS := $(foreach lef,$(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

check-layout: $(PLACE_DB)
	python3 scripts/check_layout.py --def $(LAYOUT)/3_place.def --settings flow/settings.tcl \
	  --floorplan $(LAYOUT)/reports/floorplan.json $(CHECK_LEFS)

# The check must pass a small good layout, and fail the same layout with one macro turned to R180, with the
# outline two rows taller than the settings' one, and with one spare group 30 um from its grid point
CASE := $(BUILD)/cases/layout
CASE_CHECK = python3 scripts/check_layout.py --settings $(CASE)/settings.tcl --floorplan $(CASE)/floorplan.json \
  $(CHECK_LEFS) --def
check-bad-case:
	python3 tests/cases/layout/make_case.py --lef $(MACRO_LEF) --cell-lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --settings flow/settings.tcl --out $(CASE)
	$(CASE_CHECK) $(CASE)/good.def
	@for case in bad:orientation resized:die moved:spares; do \
	  if $(CASE_CHECK) $(CASE)/$${case%%:*}.def > $(CASE)/$${case%%:*}.log; then cat $(CASE)/$${case%%:*}.log; \
	    echo "check-bad-case: the layout check passed $${case%%:*}.def"; exit 1; fi; \
	  if ! grep -q "^FAIL $${case##*:}" $(CASE)/$${case%%:*}.log; then cat $(CASE)/$${case%%:*}.log; \
	    echo "check-bad-case: $${case%%:*}.def failed, but not on $${case##*:}"; exit 1; fi; \
	  grep "^FAIL" $(CASE)/$${case%%:*}.log; \
	  echo "check-bad-case: the layout check failed $${case%%:*}.def, as it must"; \
	done

# SIGN-OFF
$(FROZEN_BUILD)/design.json: design.json scripts/grade_design.py
	@mkdir -p $(FROZEN_BUILD)
	python3 scripts/grade_design.py --design $< --clock clk --period-ns $(PERIOD_NS) --out $@

# METAL ECO SOURCES
# The patch applies to a copy of the sources that design.json names; the sources stay as they are.
METAL_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' 2>/dev/null)
$(METAL_BUILD)/design.json: design.json $(METAL_PATCH) $(METAL_SOURCES) scripts/eco_copy.py
	@test -n "$(METAL_PATCH)" || { echo "metal: give METAL_PATCH=eco/NAME.patch"; exit 1; }
	@mkdir -p $(METAL_BUILD)
	python3 scripts/eco_copy.py --design design.json --patch $(METAL_PATCH) --clock clk --period-ns $(PERIOD_NS) \
	  --out $(METAL_BUILD)

ifeq ($(METAL),1)
# The patched copy's file list is read from its description when the Makefile is read. So that an empty build
# folder needs no step by hand, the Makefile includes a file that make makes after the copy and its description,
# and make then reads the Makefile again with the copy in place. The file holds comments only.
$(METAL_BUILD)/design.mk: $(METAL_BUILD)/design.json
	@echo "# Made by make after the patched copy and its description; included so that make makes them before" > $@
	@echo "# it reads the copy's file list. It holds nothing else." >> $@
include $(METAL_BUILD)/design.mk
endif

EARLY_OUT := $(BUILD)/signoff/early
early: $(PLACE_DB) $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/3_place.def --out $(EARLY_OUT)

# A whole run takes about 30 minutes and up to 36 GB, so only one runs at a time. The quick run judges slack and
# limits between layouts.
# The project's own checks of what sign-off does not measure
OWN_CHECKS := $(wildcard scripts/own_checks.mk)
-include $(OWN_CHECKS)

SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_STATUS := $(BUILD)/signoff/full.status
SIGNOFF_LOG := $(BUILD)/signoff/full.log
QUICK_OUT := $(BUILD)/signoff/quick
# make signoff builds the grade's layout, signs it off, and then runs the project's own checks, the own
# equivalence of the final netlist with the RTL and the record, each even when one before failed. It fails
# unless sign-off exits 0 (SIGNOFF PASS, or OPEN with every open item on the pending list) and the rest pass.
.PHONY: record
signoff:
	@status=0; $(MAKE) --no-print-directory signoff-run || status=1; \
	  $(if $(OWN_CHECKS),$(MAKE) --no-print-directory own-checks || status=1;) \
	  $(MAKE) --no-print-directory equiv || status=1; \
	  $(MAKE) --no-print-directory record || status=1; \
	  run=$$(cat $(SIGNOFF_STATUS) 2>/dev/null); test "$$run" = 0 || { echo "signoff: sign-off exit $${run:-none}"; status=1; }; \
	  exit $$status

# Whole runs wait for each other on a lock, so that both grades can be built side by side. RECORD=1 adds the
# run to runs/signoff.csv, and RELEASE=1 judges it by the release bars.
SIGNOFF_LOCK ?= /tmp/pifo-signoff.lock
signoff-run: $(FINAL).gds $(GRADE_DESIGN)
	@mkdir -p $(BUILD)/signoff
	{ flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(if $(RECORD),--record) \
	  $(if $(RELEASE),--release); \
	  echo $$? > $(SIGNOFF_STATUS); } 2>&1 | tee $(SIGNOFF_LOG)

signoff-quick: $(FINAL).gds $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(QUICK_OUT)

# The five worst setup paths of functional mode at SS and hold paths at FF, on sign-off's own extraction, and
# the worst of each side into every macro
WORST_OUT := $(BUILD)/worst_paths
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_OUT)
	@for run in max:slow:SS min:fast:FF; do set -- $$(echo $$run | tr : ' '); \
	  WORST_SIDE=$$1 WORST_CORNER=$$2 WORST_SPEF=$(SIGNOFF_OUT)/parasitics/$$3.spef WORST_SDC=$(FUNC_SDC) \
	  WORST_OUT=$(WORST_OUT)/$$1_$$3.txt WORST_MACROS=$(WORST_OUT)/$$1_$$3.macros.txt WORST_SYNC=$(WORST_OUT)/$$1_$$3.sync.txt \
	  $(PNR) scripts/worst_paths.tcl > $(WORST_OUT)/$$1_$$3.log 2>&1 || { tail -20 $(WORST_OUT)/$$1_$$3.log; exit 1; }; \
	  echo "worst $$1 paths at $$3 (slack ps, start, end, units)"; cat $(WORST_OUT)/$$1_$$3.txt; done
	@for run in max:SS min:FF; do set -- $$(echo $$run | tr : ' '); \
	  echo "worst $$1 path into each macro at $$2 (slack ps, end, start)"; cat $(WORST_OUT)/$$1_$$2.macros.txt; done
	@echo "settling slack of each synchronizer at SS (slack ps, synchronizer, clock)"; cat $(WORST_OUT)/max_SS.sync.txt

# RECORD
# What the run records beside sign-off's report: the five worst paths each way and into each macro, the worst
# slack of each class of endpoint at SS (setup) and FF (hold) on sign-off's extraction, and the picture.
RECORD_OUT := $(BUILD)/record
record: worst-paths $(FINAL).png
	@mkdir -p $(RECORD_OUT)
	@: > $(RECORD_OUT)/no_cells.txt
	@for run in max:slow:SS min:fast:FF; do set -- $$(echo $$run | tr : ' '); \
	  MARGIN_CORNER=$$2 MARGIN_SIDE=$$1 MARGIN_DB=$(FINAL).odb MARGIN_SPEF=$(SIGNOFF_OUT)/parasitics/$$3.spef \
	  MARGIN_SDC=$(FUNC_SDC) MARGIN_NEW_CELLS=$(RECORD_OUT)/no_cells.txt MARGIN_OUT=$(RECORD_OUT)/classes_$$1_$$3.txt \
	  $(PNR) scripts/path_margins.tcl > $(RECORD_OUT)/classes_$$1_$$3.log 2>&1 \
	  || { tail -20 $(RECORD_OUT)/classes_$$1_$$3.log; exit 1; }; done
	python3 scripts/eco_margins.py --plain --names final,final --side "setup at SS" $(RECORD_OUT)/classes_max_SS.txt \
	  $(RECORD_OUT)/classes_max_SS.txt --side "hold at FF" $(RECORD_OUT)/classes_min_FF.txt $(RECORD_OUT)/classes_min_FF.txt \
	  --out $(RECORD_OUT)/classes.txt
	cp $(FINAL).png $(RECORD_OUT)/layout.png

# A layout of an earlier release beside this one, worst slack by class of endpoint on each one's own extraction:
# make compare OLD=folder, where the folder holds the older layout's 6_final.odb and its sign-off parasitics
# under signoff/full/parasitics
COMPARE_OUT := $(BUILD)/compare
.PHONY: compare
compare:
	@test -n "$(OLD)" || { echo "compare: give OLD=folder"; exit 1; }
	@mkdir -p $(COMPARE_OUT)
	@: > $(COMPARE_OUT)/no_cells.txt
	@for layout in old:$(OLD)/layout/6_final.odb:$(OLD)/signoff/full new:$(FINAL).odb:$(SIGNOFF_OUT); do \
	  for run in max:slow:SS min:fast:FF; do \
	    set -- $$(echo $$layout $$run | tr : ' '); \
	    MARGIN_CORNER=$$5 MARGIN_SIDE=$$4 MARGIN_DB=$$2 MARGIN_SPEF=$$3/parasitics/$$6.spef MARGIN_SDC=$(FUNC_SDC) \
	    MARGIN_NEW_CELLS=$(COMPARE_OUT)/no_cells.txt MARGIN_OUT=$(COMPARE_OUT)/$$1_$$4_$$6.txt \
	    $(PNR) scripts/path_margins.tcl > $(COMPARE_OUT)/$$1_$$4_$$6.log 2>&1 || { tail -20 $(COMPARE_OUT)/$$1_$$4_$$6.log; exit 1; }; \
	  done; done
	python3 scripts/eco_margins.py --plain --names older,this --side "setup at SS" $(COMPARE_OUT)/old_max_SS.txt \
	  $(COMPARE_OUT)/new_max_SS.txt --side "hold at FF" $(COMPARE_OUT)/old_min_FF.txt $(COMPARE_OUT)/new_min_FF.txt \
	  --out $(COMPARE_OUT)/margins.txt

ifeq ($(METAL),1)
# RECORD OF A METAL ECO
# The DRC windows that the ECO changed, with those over the register files apart, and which the sign-off run
# and the further draws of make metal-drc-draw SEED=N checked; then the worst slack of each class of endpoint of
# the release 2.0 and the ECO layout side by side, on the flow's own extraction.
METAL_RECORD := $(METAL_BUILD)/record
METAL_SIGNOFF_OUT := $(METAL_BUILD)/signoff/full
.PHONY: metal-record metal-drc-draw
metal-record:
	@mkdir -p $(METAL_RECORD)
	$(PYTHON_EXE) scripts/eco_windows.py --frozen $(FROZEN_BUILD)/layout/6_final.def --eco $(METAL_BUILD)/layout/6_final.def \
	  --macro-lef $(MACRO_LEF) --out $(METAL_RECORD)/windows.txt \
	  $(foreach run,$(METAL_SIGNOFF_OUT) $(sort $(wildcard $(METAL_BUILD)/signoff/drc-*)),--drawn $(run)/drc)
	tail -n +2 $(METAL_BUILD)/layout/reports/metal_binding.txt | cut -f3 > $(METAL_RECORD)/used_spares.txt
	@for layout in frozen:$(FROZEN_BUILD)/layout/6_final metal:$(METAL_BUILD)/layout/6_final; do \
	  for run in max:slow:SS min:fast:FF; do \
	    set -- $$(echo $$layout $$run | tr : ' '); \
	    MARGIN_CORNER=$$4 MARGIN_SIDE=$$3 MARGIN_DB=$$2.odb MARGIN_SPEF=$$2.spef MARGIN_SDC=$(FUNC_SDC) \
	    MARGIN_NEW_CELLS=$(METAL_RECORD)/used_spares.txt MARGIN_CHANGED_NETS=$(METAL_BUILD)/layout/metal_changed.txt \
	    MARGIN_OUT=$(METAL_RECORD)/$$1_$$3_$$5.txt \
	    $(PNR) scripts/path_margins.tcl > $(METAL_RECORD)/$$1_$$3_$$5.log 2>&1 || { tail -20 $(METAL_RECORD)/$$1_$$3_$$5.log; exit 1; }; \
	  done; done
	python3 scripts/eco_margins.py --side "setup at SS" $(METAL_RECORD)/frozen_max_SS.txt $(METAL_RECORD)/metal_max_SS.txt \
	  --side "hold at FF" $(METAL_RECORD)/frozen_min_FF.txt $(METAL_RECORD)/metal_min_FF.txt --out $(METAL_RECORD)/margins.txt
	@grep -a -h "^flow: 6_metal" $(METAL_BUILD)/layout/logs/metal*.log | tee $(METAL_RECORD)/route.txt

# A further draw of DRC windows on the ECO layout
metal-drc-draw:
	@test -n "$(SEED)" || { echo "metal-drc-draw: give SEED=N"; exit 1; }
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --only drc --seed $(SEED) -j $(DRC_THREADS) \
	  --out $(METAL_BUILD)/signoff/drc-$(SEED)
endif
DRC_THREADS ?= 14

# Equivalence of the last netlist of the flow with the RTL
equiv: $(FINAL).def
	$(call equiv-run,$(FINAL).v)

# Each tied pin of tests/equiv/mutants.txt, one for each group of points that sign-off's rtl check leaves to
# random cycles, must fail the equivalence check; about 3.7 hours one at a time on 8 threads (release 2.1, 1 GHz), so it runs
# at a release, EQUIV_MUTANTS_JOBS checks at once
EQUIV_MUTANTS_JOBS ?= 2
.PHONY: equiv-mutants
equiv-mutants: equiv
	$(call equiv-mutants-run) --jobs $(EQUIV_MUTANTS_JOBS)

# The tied pins that the equivalence check leaves with no answer get a bounded check from reset each, which must
# find the difference (make equiv-bounded), and the same check on the netlist with no pin tied must fail
# (make equiv-bounded-bad)
include tools/equiv_bounded.mk

# The release RTL is proved equal to release 2.1's RTL through a copy of the synthesized netlist renamed to
# release 2.1's register names (make equiv-previous), and the same proof must find a difference against release
# 1.3's RTL and against a copy of the release RTL with one flow's count changed (make equiv-previous-bad)
include tools/equiv_previous.mk

# The renaming refuses each bad rule list of tests/equiv/rename_bad (two registers to one name, a name that is
# taken, a count not met, a cell that is no flip-flop) and a copy in which two connections traded places
RENAME_BAD_RULES := $(sort $(wildcard tests/equiv/rename_bad/*.txt))
.PHONY: rename-bad
rename-bad: $(SYNTH_NETLIST)
	@test -n "$(RENAME_BAD_RULES)" || { echo "rename-bad: no bad case in tests/equiv/rename_bad"; exit 1; }
	@mkdir -p $(BUILD)/cases/rename-bad
	@for case in $(RENAME_BAD_RULES) fault; do \
	  if [ $$case = fault ]; then options="--rules $(PREVIOUS_NAMES) --fault connection"; else options="--rules $$case"; fi; \
	  if python3 scripts/rename_registers.py --netlist $(SYNTH_NETLIST) $$options --out $(BUILD)/cases/rename-bad/copy.v; \
	  then echo "rename-bad: $$case passed"; exit 1; else echo "rename-bad: $$case refused, as it must"; fi; done

FORCE:

# EARLIER RELEASES
# Releases 1.1 (the sources' layout), 1.2 (ECO=1) and 1.3 (METAL=1) are rebuilt from commit 3df3b0b in a
# worktree of their own under build/releases, which both grades share, and their final DEFs held to the released md5 sums in
# releases/released.md5. Their sign-off stands in the run records; a sign-off run in the worktree compares the
# bench and model locked at that commit's time, not the ones locked now.
REBUILD_COMMIT := 3df3b0b
REBUILD_DIR := build/releases/$(REBUILD_COMMIT)
.PHONY: rebuild-1.x
rebuild-1.x:
	@mkdir -p build/releases
	@git worktree prune
	@if [ "$$(git -C $(REBUILD_DIR) rev-parse --short=7 HEAD 2>/dev/null)" != "$(REBUILD_COMMIT)" ]; then \
	  rm -rf $(REBUILD_DIR); git worktree prune; git worktree add --detach $(REBUILD_DIR) $(REBUILD_COMMIT); fi
	$(MAKE) -C $(REBUILD_DIR) --no-print-directory GRADE=$(GRADE) finish
	$(MAKE) -C $(REBUILD_DIR) --no-print-directory GRADE=$(GRADE) eco-sources metal-sources
	$(MAKE) -C $(REBUILD_DIR) --no-print-directory GRADE=$(GRADE) ECO=1 finish
	$(MAKE) -C $(REBUILD_DIR) --no-print-directory GRADE=$(GRADE) METAL=1 finish
	cd build/releases && grep ' $(REBUILD_COMMIT)/build/$(GRADE)/' $(CURDIR)/releases/released.md5 | md5sum -c

# Releases 2.0 (commit 0960c3f), 2.1 (commit 83ec8fd, release 2.0's layouts with its verification holes closed)
# and 2.2 (commit b210e0b, the clock gates below the root gates) are rebuilt the same way, each in a worktree of
# its own, and both grades' final DEFs held to the same released md5 sums
REBUILD_2_COMMITS := 0960c3f 83ec8fd b210e0b
.PHONY: rebuild-2.x
rebuild-2.x:
	@mkdir -p build/releases
	@git worktree prune
	@for commit in $(REBUILD_2_COMMITS); do \
	  dir=build/releases/$$commit; \
	  if [ "$$(git -C $$dir rev-parse --short=7 HEAD 2>/dev/null)" != "$$commit" ]; then \
	    rm -rf $$dir; git worktree prune; git worktree add --detach $$dir $$commit || exit 1; fi; \
	  $(MAKE) -C $$dir --no-print-directory GRADE=$(GRADE) finish || exit 1; \
	  ( cd build/releases && grep " $$commit/build/$(GRADE)/" $(CURDIR)/releases/released.md5 | md5sum -c ) || exit 1; \
	done

# DOCUMENTS
# Every reStructuredText file of doc/, runs/ and tools/ parses with docutils with no warning or error, and no row of
# a simple table holds two rows joined by a rewrap (make check-docs). Each bad case of tests/rst, a malformed table
# and two joined rows, must fail the same check (make check-docs-bad).
DOC_FILES := $(sort $(wildcard doc/*.rst runs/*.rst tools/*.rst))
DOC_BAD_CASES := $(sort $(wildcard tests/rst/*.rst))
.PHONY: check-docs check-docs-bad
check-docs:
	python3 scripts/check_rst.py $(DOC_FILES)

check-docs-bad:
	@test -n "$(DOC_BAD_CASES)" || { echo "check-docs-bad: no bad case in tests/rst"; exit 1; }
	@for case in $(DOC_BAD_CASES); do \
	  if python3 scripts/check_rst.py $$case; then echo "check-docs-bad: $$case passed"; exit 1; \
	  else echo "check-docs-bad: $$case failed, as it must"; fi; done

# CONTINUOUS INTEGRATION
# Every landing: the document check and its bad cases, the register renaming's bad cases, sign-off's function
# checks of the sources (mutants at the 850 MHz grade's period, the rest at both grades'), and beside them the
# flow with the floorplan check and its bad case, the early sign-off of the placed layout, the hand-off views with
# their check and its bad case, the resets from random start states, the bench at both grades' periods and in the
# drift runs, the hand-made mutants, the idle clock-gate check and the gate pulse check at RTL at both grades, and
# equivalence of the placed netlist with the RTL. All parts always run to the end, and any one failing fails the
# whole.
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_LOG := $(BUILD)/ci-function.log
CI_CHECKS := lock,design,bench,coverage
.PHONY: ci ci-function ci-layout ci-bench hand-mutants
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-function > $(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; status=$$?; cat $(CI_FUNCTION_LOG); \
	echo "ci: layout checks exit $$layout, function checks exit $$status"; \
	test $$layout -eq 0 -a $$status -eq 0

ci-function:
	@status=0; \
	$(MAKE) --no-print-directory function-checks CI_CHECKS=$(CI_CHECKS),mutants || status=1; \
	$(MAKE) --no-print-directory GRADE=1000 function-checks || status=1; \
	$(MAKE) --no-print-directory hand-mutants || status=1; \
	$(MAKE) --no-print-directory own-idle-gating-rtl || status=1; \
	$(MAKE) --no-print-directory GRADE=1000 own-idle-gating-rtl || status=1; \
	$(MAKE) --no-print-directory own-gate-pulses-rtl || status=1; \
	$(MAKE) --no-print-directory GRADE=1000 own-gate-pulses-rtl || status=1; \
	exit $$status

.PHONY: function-checks
function-checks: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 4 --out $(CI_OUT)

ci-layout: check-docs check-docs-bad rename-bad check-layout check-bad-case early views-bad-case bench-random-start ci-bench
	$(call equiv-run,$(LAYOUT)/3_place.v)

# Every RTL change lands only when the locked bench passes at the period of each grade, and at a period that
# lets the two clocks drift
ci-bench:
	$(MAKE) --no-print-directory bench-drift
	$(MAKE) --no-print-directory GRADE=1000 bench bench-drift

# TESTBENCH
include tb/bench.mk
include tools/sim.mk

# The metal ECO's bench and four-state runs take the patched copy's RTL, testbench and model
ifeq ($(METAL),1)
METAL_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' \
  2>/dev/null)
BENCH_FILES := $(RTL_FILES) $(BENCH_MODELS) $(METAL_BENCH_FILES)
FOUR_STATE_FILES := $(RTL_FILES) rtl/macro_models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv $(METAL_BENCH_FILES)
$(BENCH_BIN): $(DESIGN_JSON)
endif

# Hand-made mutants of the logic that releases 1.2 and 1.3 added, each of which must fail its named test of
# the locked bench; they run on a copy of the sources
HAND_MUTANTS := tests/hand_mutants.txt
HAND_MUTANTS_OUT := $(BUILD)/cases/hand-mutants
hand-mutants: $(GRADE_DESIGN)
	@rm -rf $(HAND_MUTANTS_OUT) && mkdir -p $(HAND_MUTANTS_OUT)/src
	cp -r rtl tb model $(HAND_MUTANTS_OUT)/src/
	python3 scripts/eco_mutants.py --source $(HAND_MUTANTS_OUT)/src --list $(HAND_MUTANTS) --work $(HAND_MUTANTS_OUT)/work \
	  --period $(BENCH_PERIOD) --jobs 4 --summary $(HAND_MUTANTS_OUT)/summary.txt \
	  --build '$(MAKE) --no-print-directory GRADE=$(GRADE) {binary} BENCH_DIR={work} BENCH_TOP={top} BENCH_FILES="{files}"'
