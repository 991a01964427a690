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
# Release 1.1 is frozen: the sources build each grade's layout in build/GRADE. Release 1.2 adds the QUEUED
# register as an ECO on that layout. make ECO=1 builds the patched copy's results in build/GRADE/eco, from its
# synthesis and the ECO stage on the frozen final database to the same finish, views, sign-off and own checks.
# Release 1.3 refuses writes to the read-only registers, as a metal-only ECO on the spare gates of the release
# 1.2 layout: make METAL=1 builds the twice-patched copy's results in build/GRADE/metal.
FROZEN_BUILD := build/$(GRADE)
ECO_BUILD := $(FROZEN_BUILD)/eco
METAL_BUILD := $(FROZEN_BUILD)/metal
ECO ?= 0
METAL ?= 0
ifeq ($(METAL),1)
BUILD := $(METAL_BUILD)
SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml -D grade=$(GRADE)
DESIGN_JSON := $(METAL_BUILD)/design.json
# The census counts the spare cells apart, those that the fragment uses apart from those left
OWN_CENSUS_GROUPS := --group 'spare=spare_.*' --spares 'spare_[0-9]+_[0-9]+'
# The picture marks the spares that the fragment uses apart from those left, the used ones drawn last
USED_SPARES = $(shell tail -n +2 $(LAYOUT)/reports/metal_binding.txt 2>/dev/null | cut -f3 | paste -sd'|' -)
PICTURE_PICKS = --def $(FINAL).def --pick '(?!($(USED_SPARES))$$)spare_.*' --pick '$(USED_SPARES)'
else ifeq ($(ECO),1)
BUILD := $(ECO_BUILD)
SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml -D grade=$(GRADE)
DESIGN_JSON := $(ECO_BUILD)/design.json
# The census counts the spare cells apart, and fails on a spare register or SLVT cell
OWN_CENSUS_GROUPS := --group 'spare=spare_.*'
# The picture marks the patch's cells and the spares
PICTURE_PICKS = --def $(FINAL).def --pick 'eco_.*' --pick 'spare_.*'
else
BUILD := $(FROZEN_BUILD)
SIGNOFF_CONFIG := signoff/$(TOP).toml -D grade=$(GRADE)
DESIGN_JSON := design.json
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
	$(call stamp,place,$(POWER_DB) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON),)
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
# The metal-only ECO takes the place of the timing ECO. The fragment is resolved against the release 1.2
# netlist and proved on a rewired copy of it before its gates are bound to spares; the changed nets are then
# routed with every other wire held, in a scratch session, and spliced back.
METAL_START := $(ECO_BUILD)/layout/6_final
METAL_FRAGMENT := eco/readonly.fragment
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
else ifeq ($(ECO),1)
# The functional ECO takes the place of the timing ECO: the patched netlist's cones of the changed registers go
# into the frozen final database, with the spare cells, and only the nets whose pins changed are routed again.
ECO_START := $(FROZEN_BUILD)/layout/6_final
ECO_SCRIPTS := eco/settings.tcl eco/cones.tcl eco/apply.tcl
$(STAMPS)/eco: $(SYNTH_NETLIST) FORCE
	$(call stamp,eco,$(SYNTH_NETLIST) $(ECO_START).def $(ECO_START).spef $(ECO_SCRIPTS) $(LAYOUT_COMMON),)
$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(LAYOUT)/logs $(LAYOUT)/reports
	ECO_NETLIST=$(SYNTH_NETLIST) ECO_CONES=$(LAYOUT)/cones.txt $(PNR) eco/cones.tcl > $(LAYOUT)/logs/cones.log 2>&1 \
	  || { tail -30 $(LAYOUT)/logs/cones.log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/cones.log
	ECO_START=$(ECO_START).odb ECO_START_SPEF=$(ECO_START).spef ECO_CONES=$(LAYOUT)/cones.txt \
	  $(PNR) eco/apply.tcl > $(LAYOUT)/logs/eco.log 2>&1 || { tail -30 $(LAYOUT)/logs/eco.log; exit 1; }
	@grep -a -h "^flow:" $(LAYOUT)/logs/eco.log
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

# The product of release 1.3 is the metal ECO's layout, so make views writes its views; make views-eco and make
# views-frozen write those of the release 1.2 and the release 1.1 layout
.PHONY: layout-views views-eco views-frozen
layout-views: $(VIEW_WORK)/check.txt
ifneq ($(filter 1,$(ECO) $(METAL)),)
views: layout-views
else
views: released-defs $(METAL_BUILD)/design.json
	$(MAKE) --no-print-directory METAL=1 layout-views
views-eco: $(FINAL).gds $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory ECO=1 layout-views
views-frozen: layout-views
endif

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

# A script of one's own in a stage's setting: make layout-script SCRIPT=file.tcl
layout-script:
	$(PNR) $(SCRIPT)

# PICTURES
PICTURE_STAGE ?= 3_place
pictures:
	FLOW_PICTURE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl \
	  > $(LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT)/logs/picture.log; exit 1; }

# CHECKS
CHECK_LEFS := $(foreach lef,$(CELL_LEFS) $(MACRO_LEF),--lef $(lef))

check-layout: $(PLACE_DB)
	python3 scripts/check_layout.py --def $(LAYOUT)/3_place.def --settings flow/settings.tcl \
	  --floorplan $(LAYOUT)/reports/floorplan.json $(CHECK_LEFS)

# The check must pass a small good layout, and fail the same layout with one macro turned to R180 and with the
# outline two rows taller than the frozen one
CASE := $(BUILD)/cases/layout
CASE_CHECK = python3 scripts/check_layout.py --settings $(CASE)/settings.tcl --floorplan $(CASE)/floorplan.json \
  $(CHECK_LEFS) --def
check-bad-case:
	python3 tests/cases/layout/make_case.py --lef $(MACRO_LEF) --settings flow/settings.tcl --out $(CASE)
	$(CASE_CHECK) $(CASE)/good.def
	@for case in bad:orientation resized:die; do \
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

# RELEASE 1.2 SOURCES
# The patch applies to a copy of the sources that design.json names; the frozen sources stay as they are.
ECO_PATCH := eco/queued.patch
ECO_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + d["bench"]["files"] + [d["model"]]))' 2>/dev/null)
$(ECO_BUILD)/design.json: design.json $(ECO_PATCH) $(ECO_SOURCES) scripts/eco_copy.py
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_copy.py --design design.json --patch $(ECO_PATCH) --clock clk --period-ns $(PERIOD_NS) \
	  --out $(ECO_BUILD)

# RELEASE 1.3 SOURCES
# The second patch applies after the first, to a copy of its own
METAL_PATCH := eco/readonly.patch
$(METAL_BUILD)/design.json: design.json $(ECO_PATCH) $(METAL_PATCH) $(ECO_SOURCES) scripts/eco_copy.py
	@mkdir -p $(METAL_BUILD)
	python3 scripts/eco_copy.py --design design.json --patch $(ECO_PATCH) --patch $(METAL_PATCH) --clock clk \
	  --period-ns $(PERIOD_NS) --out $(METAL_BUILD)

# The ECO stage lists the cells that it swept, and [frozen] excepts them. Before that stage has run, the list is
# empty, which only the frozen check reads.
$(ECO_BUILD)/frozen.toml: scripts/eco_frozen.py FORCE
	@mkdir -p $(ECO_BUILD)
	python3 scripts/eco_frozen.py --swept $(ECO_BUILD)/layout/6_eco.swept.txt --out $@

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
# The project's own checks run after sign-off even when it fails. make signoff rebuilds releases 1.1 and 1.2,
# holds their final DEFs to the released ones, and signs off only the release 1.3 layout, whose items may stand
# open on the pending list but none fail; their own sign-off stands in the run records. make signoff-all signs
# off all three layouts of the grade, the frozen one to SIGNOFF PASS.
RELEASED_DEFS := eco/released.md5
.PHONY: signoff-all signoff-frozen eco-signoff metal-signoff released-defs
ifneq ($(filter 1,$(ECO) $(METAL)),)
# Release 1.3 also proves its final netlist equal to the twice-patched RTL with the project's own check
signoff: signoff-run $(if $(OWN_CHECKS),own-checks) $(if $(filter 1,$(METAL)),equiv)
	@status=$$(cat $(SIGNOFF_STATUS)); test "$$status" = 0 || { echo "signoff: the ECO's sign-off exit $$status"; exit 1; }
else
signoff:
	@status=0; $(MAKE) --no-print-directory released-defs || status=1; \
	  if [ $$status = 0 ]; then $(MAKE) --no-print-directory metal-signoff || status=1; \
	  $(MAKE) --no-print-directory metal-record || status=1; fi; exit $$status

signoff-all:
	@status=0; $(MAKE) --no-print-directory signoff-frozen || status=1; \
	  $(MAKE) --no-print-directory eco-signoff || status=1; \
	  $(MAKE) --no-print-directory eco-record || status=1; \
	  $(MAKE) --no-print-directory metal-signoff || status=1; \
	  $(MAKE) --no-print-directory metal-record || status=1; exit $$status

# The final DEFs of releases 1.1 and 1.2, rebuilt, must equal the released ones byte for byte
released-defs: $(FINAL).def $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory ECO=1 finish
	grep ' build/$(GRADE)/' $(RELEASED_DEFS) | md5sum -c

signoff-frozen: signoff-run $(if $(OWN_CHECKS),own-checks)
	@status=$$(cat $(SIGNOFF_STATUS)); test "$$status" = 0 || { echo "signoff: exit $$status"; exit 1; }
	@tail -1 $(SIGNOFF_LOG) | grep -q '^SIGNOFF PASS' || { echo "signoff: the frozen layout is not signed off"; exit 1; }

eco-signoff: $(FINAL).gds $(ECO_BUILD)/design.json
	$(MAKE) --no-print-directory ECO=1 signoff

metal-signoff: released-defs $(METAL_BUILD)/design.json
	$(MAKE) --no-print-directory METAL=1 signoff
endif

# Whole runs wait for each other on a lock, so that both grades can be built side by side. RECORD=1 adds the
# run to runs/signoff.csv, and RELEASE=1 judges it by the release bars.
SIGNOFF_LOCK ?= /tmp/pifo-signoff.lock
signoff-run: $(FINAL).gds $(GRADE_DESIGN) $(if $(filter 1,$(ECO)),$(ECO_BUILD)/frozen.toml)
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

# RECORD OF THE ECO
# The windows of DRC that the ECO changed, and which of them the ECO's DRC runs drew: the whole run's and the
# further draws of make eco-drc-draw SEED=N. Then the worst slack of each class of endpoint of the frozen and
# the ECO layout side by side, on each run's own extraction, setup at SS and hold at FF.
ECO_RECORD := $(ECO_BUILD)/record
ECO_SIGNOFF_OUT := $(ECO_BUILD)/signoff/full
FROZEN_SIGNOFF_OUT := $(FROZEN_BUILD)/signoff/full
.PHONY: eco-record eco-drc-draw
eco-record:
	@mkdir -p $(ECO_RECORD)
	$(PYTHON_EXE) scripts/eco_windows.py --frozen $(FROZEN_BUILD)/layout/6_final.def --eco $(ECO_BUILD)/layout/6_final.def \
	  --added $(ECO_RECORD)/added.txt --out $(ECO_RECORD)/windows.txt \
	  $(foreach run,$(ECO_SIGNOFF_OUT) $(sort $(wildcard $(ECO_BUILD)/signoff/drc-*)),--drawn $(run)/drc)
	@for layout in frozen:$(FROZEN_BUILD)/layout/6_final.odb:$(FROZEN_SIGNOFF_OUT) eco:$(ECO_BUILD)/layout/6_final.odb:$(ECO_SIGNOFF_OUT); do \
	  for run in max:slow:SS min:fast:FF; do \
	    set -- $$(echo $$layout $$run | tr : ' '); \
	    MARGIN_CORNER=$$5 MARGIN_SIDE=$$4 MARGIN_DB=$$2 MARGIN_SPEF=$$3/parasitics/$$6.spef MARGIN_SDC=$(FUNC_SDC) \
	    MARGIN_NEW_CELLS=$(ECO_RECORD)/added.txt MARGIN_OUT=$(ECO_RECORD)/$$1_$$4_$$6.txt \
	    $(PNR) scripts/path_margins.tcl > $(ECO_RECORD)/$$1_$$4_$$6.log 2>&1 || { tail -20 $(ECO_RECORD)/$$1_$$4_$$6.log; exit 1; }; \
	  done; done
	python3 scripts/eco_margins.py --side "setup at SS" $(ECO_RECORD)/frozen_max_SS.txt $(ECO_RECORD)/eco_max_SS.txt \
	  --side "hold at FF" $(ECO_RECORD)/frozen_min_FF.txt $(ECO_RECORD)/eco_min_FF.txt --out $(ECO_RECORD)/margins.txt

# RECORD OF RELEASE 1.3
# The DRC windows changed by either ECO, release 1.1 against release 1.3, with those over the register files
# apart, and which the sign-off run and the further draws of make metal-drc-draw SEED=N checked. Then the worst
# slack of each class of endpoint, the three changed registers each a class of their own, of the release 1.2
# and the release 1.3 layout side by side, both on the flow's own extraction, setup at SS and hold at FF.
METAL_RECORD := $(METAL_BUILD)/record
METAL_SIGNOFF_OUT := $(METAL_BUILD)/signoff/full
METAL_MARGIN_REGISTERS := u_csr.response_error u_csr.response_data[0] u_csr.response_data[1]
.PHONY: metal-record metal-drc-draw
metal-record:
	@mkdir -p $(METAL_RECORD)
	$(PYTHON_EXE) scripts/eco_windows.py --frozen $(FROZEN_BUILD)/layout/6_final.def --eco $(METAL_BUILD)/layout/6_final.def \
	  --macro-lef $(MACRO_LEF) --out $(METAL_RECORD)/windows.txt \
	  $(foreach run,$(METAL_SIGNOFF_OUT) $(sort $(wildcard $(METAL_BUILD)/signoff/drc-*)),--drawn $(run)/drc)
	tail -n +2 $(METAL_BUILD)/layout/reports/metal_binding.txt | cut -f3 > $(METAL_RECORD)/used_spares.txt
	@for layout in eco:$(ECO_BUILD)/layout/6_final metal:$(METAL_BUILD)/layout/6_final; do \
	  for run in max:slow:SS min:fast:FF; do \
	    set -- $$(echo $$layout $$run | tr : ' '); \
	    MARGIN_CORNER=$$4 MARGIN_SIDE=$$3 MARGIN_DB=$$2.odb MARGIN_SPEF=$$2.spef MARGIN_SDC=$(FUNC_SDC) \
	    MARGIN_NEW_CELLS=$(METAL_RECORD)/used_spares.txt MARGIN_CHANGED_NETS=$(METAL_BUILD)/layout/metal_changed.txt \
	    MARGIN_REGISTERS='$(METAL_MARGIN_REGISTERS)' MARGIN_OUT=$(METAL_RECORD)/$$1_$$3_$$5.txt \
	    $(PNR) scripts/path_margins.tcl > $(METAL_RECORD)/$$1_$$3_$$5.log 2>&1 || { tail -20 $(METAL_RECORD)/$$1_$$3_$$5.log; exit 1; }; \
	  done; done
	python3 scripts/eco_margins.py --side "setup at SS" $(METAL_RECORD)/eco_max_SS.txt $(METAL_RECORD)/metal_max_SS.txt \
	  --side "hold at FF" $(METAL_RECORD)/eco_min_FF.txt $(METAL_RECORD)/metal_min_FF.txt --out $(METAL_RECORD)/margins.txt
	@grep -a -h "^flow: 6_metal" $(METAL_BUILD)/layout/logs/metal*.log | tee $(METAL_RECORD)/route.txt

# A further draw of DRC windows on the release 1.3 layout
metal-drc-draw:
	@test -n "$(SEED)" || { echo "metal-drc-draw: give SEED=N"; exit 1; }
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_metal.toml -D grade=$(GRADE) --only drc --seed $(SEED) -j $(DRC_THREADS) \
	  --out $(METAL_BUILD)/signoff/drc-$(SEED)

# A further draw of DRC windows on the ECO layout
eco-drc-draw:
	@test -n "$(SEED)" || { echo "eco-drc-draw: give SEED=N"; exit 1; }
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP)_eco.toml -D grade=$(GRADE) --only drc --seed $(SEED) -j $(DRC_THREADS) \
	  --out $(ECO_BUILD)/signoff/drc-$(SEED)
DRC_THREADS ?= 14

# Equivalence of the last netlist of the flow with the RTL
equiv: $(FINAL).def
	$(call equiv-run,$(FINAL).v)

# Each tied pin of tests/equiv/mutants.txt, one for each group of points that sign-off's rtl check leaves to
# random cycles, must fail the equivalence check; about 2.5 hours on 4 threads, so it runs at a release
.PHONY: equiv-mutants
equiv-mutants: equiv
	$(call equiv-mutants-run)


FORCE:

# CONTINUOUS INTEGRATION
# Every landing: sign-off's function checks, and beside them the flow with the floorplan check and its bad
# case, the early sign-off of the placed layout, the hand-off views with their check and its bad case, the
# resets from random start states, the bench at both grades' periods, and equivalence of the placed netlist
# with the RTL. The twice-patched copies of release 1.3 get sign-off's function checks, the drift runs of their
# bench and the hand-made mutants of both ECOs' logic, and release 1.2's copy the bad case of its QUEUED check;
# the ECO stages need the routed databases and run under make signoff only. Release 1.2's own function checks,
# which release 1.3's cover, moved to make ci-eco. All three parts always run to the end, and any one failing
# fails the whole.
CI_OUT := $(BUILD)/signoff/ci
CI_FUNCTION_LOG := $(BUILD)/ci-function.log
CI_METAL_LOG := $(BUILD)/ci-metal.log
.PHONY: ci ci-function ci-layout ci-eco ci-metal eco-sources eco-function eco-bad-case metal-sources metal-function
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-function > $(CI_FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-metal > $(CI_METAL_LOG) 2>&1 & metal=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$function; status=$$?; wait $$metal; metal=$$?; cat $(CI_FUNCTION_LOG) $(CI_METAL_LOG); \
	echo "ci: layout checks exit $$layout, function checks exit $$status, ECO checks exit $$metal"; \
	test $$layout -eq 0 -a $$status -eq 0 -a $$metal -eq 0

ci-function: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)

ci-layout: check-layout check-bad-case early views-bad-case bench-random-start ci-bench
	$(call equiv-run,$(LAYOUT)/3_place.v)

# Every RTL change lands only when the locked bench passes at the period of each grade, and at a period that
# lets the two clocks drift
.PHONY: ci-bench
ci-bench:
	$(MAKE) --no-print-directory bench-drift
	$(MAKE) --no-print-directory GRADE=1000 bench bench-drift

# Release 1.2's patched copies of both grades: mutants at the 850 MHz grade's period, the rest at each grade's
ECO_CI_CHECKS := lock,design,bench,coverage
ci-eco:
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory GRADE=1000 eco-sources
	@status=0; \
	$(MAKE) --no-print-directory ECO=1 eco-function ECO_CI_CHECKS=$(ECO_CI_CHECKS),mutants || status=1; \
	$(MAKE) --no-print-directory ECO=1 GRADE=1000 eco-function || status=1; \
	$(MAKE) --no-print-directory ECO=1 bench-drift || status=1; \
	$(MAKE) --no-print-directory ECO=1 GRADE=1000 bench-drift || status=1; \
	$(MAKE) --no-print-directory ECO=1 eco-bad-case || status=1; \
	exit $$status

eco-sources: $(ECO_BUILD)/design.json $(ECO_BUILD)/frozen.toml

eco-function: $(GRADE_DESIGN) $(ECO_BUILD)/frozen.toml
	signoff run $(SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS) -j 4 --out $(CI_OUT)

# Release 1.3's twice-patched copies of both grades: mutants at the 850 MHz grade's period, the rest at each
# grade's, and the hand-made mutants at the 850 MHz grade's period
ci-metal:
	$(MAKE) --no-print-directory eco-sources metal-sources
	$(MAKE) --no-print-directory GRADE=1000 metal-sources
	@status=0; \
	$(MAKE) --no-print-directory METAL=1 metal-function ECO_CI_CHECKS=$(ECO_CI_CHECKS),mutants || status=1; \
	$(MAKE) --no-print-directory METAL=1 GRADE=1000 metal-function || status=1; \
	$(MAKE) --no-print-directory METAL=1 bench-drift || status=1; \
	$(MAKE) --no-print-directory METAL=1 GRADE=1000 bench-drift || status=1; \
	$(MAKE) --no-print-directory METAL=1 hand-mutants || status=1; \
	$(MAKE) --no-print-directory ECO=1 eco-bad-case || status=1; \
	exit $$status

metal-sources: $(METAL_BUILD)/design.json

metal-function: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only $(ECO_CI_CHECKS) -j 4 --out $(CI_OUT)

# TESTBENCH
include tb/bench.mk
include tools/sim.mk

# The ECOs' bench and four-state runs take the patched copy's RTL, testbench and model
ifneq ($(filter 1,$(ECO) $(METAL)),)
ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' \
  2>/dev/null)
BENCH_FILES := $(RTL_FILES) $(BENCH_MODELS) $(ECO_BENCH_FILES)
FOUR_STATE_FILES := $(RTL_FILES) rtl/macro_models/fakeregfile_128x64.sv tb/cells/ICGx2_ASAP7_75t_L.sv $(ECO_BENCH_FILES)
$(BENCH_BIN): $(DESIGN_JSON)
endif
ifeq ($(METAL),1)
# Hand-made mutants of the logic that both ECOs added, each of which must fail the twice-patched bench
HAND_MUTANTS := eco/mutants.txt
HAND_MUTANTS_OUT := $(BUILD)/cases/hand-mutants
.PHONY: hand-mutants
hand-mutants:
	@rm -rf $(HAND_MUTANTS_OUT) && mkdir -p $(HAND_MUTANTS_OUT)
	python3 scripts/eco_mutants.py --source $(METAL_BUILD)/src --list $(HAND_MUTANTS) --work $(HAND_MUTANTS_OUT)/work \
	  --period $(BENCH_PERIOD) --jobs 4 --summary $(HAND_MUTANTS_OUT)/summary.txt \
	  --build '$(MAKE) --no-print-directory METAL=1 GRADE=$(GRADE) {binary} BENCH_DIR={work} BENCH_FILES="{files}"'
endif
ifeq ($(ECO),1)

# The QUEUED check must fail a copy of the patched RTL that leaves out the rank pipeline's stages, as the
# counters' difference alone would read
ECO_BAD_CASE := $(BUILD)/cases/queued
eco-bad-case:
	@rm -rf $(ECO_BAD_CASE) && mkdir -p $(ECO_BAD_CASE)
	cp -r $(ECO_BUILD)/src $(ECO_BAD_CASE)/src
	sed -i '/queued = queued + QUEUED_BITS/d' $(ECO_BAD_CASE)/src/rtl/pifo_csr.sv
	@! cmp -s $(ECO_BUILD)/src/rtl/pifo_csr.sv $(ECO_BAD_CASE)/src/rtl/pifo_csr.sv \
	  || { echo "eco-bad-case: no line removed"; exit 1; }
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BAD_CASE)/tb \
	    BENCH_FILES="$(subst $(ECO_BUILD)/src/,$(ECO_BAD_CASE)/src/,$(BENCH_FILES))" > $(ECO_BAD_CASE)/bench.log 2>&1; then \
	  cat $(ECO_BAD_CASE)/bench.log; echo "eco-bad-case: the bench passed the bad case"; exit 1; fi
	@grep -h 'BENCH FAIL: QUEUED' $(ECO_BAD_CASE)/tb/test=registers.log \
	  || { cat $(ECO_BAD_CASE)/bench.log; echo "eco-bad-case: registers failed, but not on QUEUED"; exit 1; }
	@echo "eco-bad-case: the bench failed the patched RTL without the pipeline's stages, as it must"
endif
