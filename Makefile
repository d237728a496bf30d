include tools/flow.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SLICE := ecmp_slice
SLICE_BUILD := build/$(SLICE)
SLICE_FLOW := flow/$(SLICE)
SLICE_RTL := rtl/common/ecmp_pkg.sv \
  $(filter-out rtl/common/ecmp_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/slice/*.sv))

SLICE_SDC := constraints/$(SLICE).func.sdc
SLICE_SHIFT_SDC := constraints/$(SLICE).shift.sdc
SLICE_SDC_ALL := $(SLICE_SDC) $(wildcard constraints/$(SLICE).shared.sdc) /opt/signoff/sdc.tcl

COMMON_TCL := flow/common/scan.tcl flow/common/spares.tcl flow/common/reports.tcl

# content stamp: holds the sha256 of the prerequisites and of the settings in $(1),
# and is rewritten only when these change, so dates alone redo no stage
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(subst ',,$(1))' | sha256sum; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; echo "$@: inputs changed"; fi
endef

# environment of the layout scripts
slice_env_in = DESIGN=$(SLICE) BUILD_DIR=$(1) FLOW_DIR=$(SLICE_FLOW) SDC_FILE=$(SLICE_SDC) \
  SHIFT_SDC_FILE=$(SLICE_SHIFT_SDC)
slice_env = $(call slice_env_in,$(SLICE_BUILD))

.PHONY: synth-slice floorplan-slice pdn-slice place-slice ci-slice cts-slice route-slice top FORCE
FORCE:

synth-slice: $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/floorplan.odb
pdn-slice: $(SLICE_BUILD)/pdn.odb
place-slice: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.png
cts-slice: $(SLICE_BUILD)/cts.odb
route-slice: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.png

# synthesis
$(SLICE_BUILD)/stamps/synth.sha: $(SLICE_RTL) $(SLICE_SDC_ALL) tools/synth.tcl FORCE
	$(call stamp,$(call synth_cmd,$(SLICE),SOURCES,SDC,NETLIST,REPORTS))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/stamps/synth.sha
	@mkdir -p $(SLICE_BUILD)/reports
	@test -n "$(wildcard rtl/slice/*.sv)" || { echo "no slice RTL under rtl/slice"; exit 1; }
	$(call synth_cmd,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$@,$(SLICE_BUILD)/reports)
	@grep -h "FLOW-040" $(SLICE_BUILD)/reports/synth.log

# layout stages: each reads the database of the one before
$(SLICE_BUILD)/stamps/floorplan.sha: $(SLICE_BUILD)/synth.v $(SLICE_SDC_ALL) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/floorplan.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/stamps/pdn.sha: $(SLICE_BUILD)/floorplan.odb $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/pdn.tcl FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/stamps/place.sha: $(SLICE_BUILD)/pdn.odb $(SLICE_SDC_ALL) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/place.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/stamps/cts.sha: $(SLICE_BUILD)/place.odb $(SLICE_SDC_ALL) $(SLICE_SHIFT_SDC) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/cts.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/stamps/route.sha: $(SLICE_BUILD)/cts.odb $(SLICE_SDC_ALL) $(SLICE_SHIFT_SDC) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/route.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/%.odb: $(SLICE_BUILD)/stamps/%.sha
	@mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	$(slice_env) $(call pnr_cmd,$(SLICE_FLOW)/$*.tcl,$(SLICE_BUILD)/logs/$*.log)
	@grep -h "^stage" $(SLICE_BUILD)/logs/$*.log || true

# global and detailed route and fill, into routed.odb, then the hold ECO on the extracted
# wires, into final.odb and final.def
$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/stamps/route.sha
	$(slice_env) $(call pnr_cmd,$(SLICE_FLOW)/route.tcl,$(SLICE_BUILD)/logs/route.log)
	@grep -h "^stage" $(SLICE_BUILD)/logs/route.log

# sign-off's parasitics of the routed layout, at FF, for the ECO. the router's own extraction
# gives the slice's nets about 7% more capacitance, and its hold padding then fell up to 3 ps
# short at sign-off
SLICE_ECO_SPEF := $(SLICE_BUILD)/eco_parasitics/parasitics/FF.spef
$(SLICE_ECO_SPEF): $(SLICE_BUILD)/routed.odb
	rm -rf $(SLICE_BUILD)/eco_parasitics
	signoff run signoff/$(SLICE).toml -D layout=$(SLICE_BUILD)/routed --only parasitics --out $(SLICE_BUILD)/eco_parasitics \
	  -j $(SIGNOFF_JOBS) > $(SLICE_BUILD)/logs/eco_parasitics.log 2>&1 || { tail -5 $(SLICE_BUILD)/logs/eco_parasitics.log; exit 1; }
	@test -s $@ || { echo "$@: not written"; exit 1; }

$(SLICE_BUILD)/stamps/eco.sha: $(SLICE_BUILD)/routed.odb $(SLICE_ECO_SPEF) $(SLICE_SDC_ALL) $(SLICE_SHIFT_SDC) $(SLICE_FLOW)/setup.tcl \
  $(SLICE_FLOW)/eco.tcl flow/common/eco.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/stamps/eco.sha
	$(handoff_env) $(slice_env) ECO_SPEF=$(SLICE_ECO_SPEF) $(call pnr_cmd,$(SLICE_FLOW)/eco.tcl,$(SLICE_BUILD)/logs/eco.log)
	@grep -h "^stage\|^eco" $(SLICE_BUILD)/logs/eco.log

# GDS of the routed layout with the kit's cell layouts; the kit has none for the fakeram
# macros, which stay empty cells
SLICE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_256x32.lef fakeram_256x64.lef)
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) the slice's build folder
slice_gds = klayout -zz -r flow/common/gds.py -rd def_file=$(1)/final.def -rd out_file=$@ -rd top=$(SLICE) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files='$(SLICE_LEFS)' \
	  -rd cell_gds='$(SLICE_CELL_GDS)' -rd allow_empty='fakeram.*' > $(1)/logs/gds.log 2>&1 \
	  || { cat $(1)/logs/gds.log; exit 1; }; grep -h "^gds" $(1)/logs/gds.log

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb flow/common/gds.py
	$(call slice_gds,$(SLICE_BUILD))

# pictures of the placed and the routed layout, from their DEF
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_BUILD)/place.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

# $(1) the slice's build folder
slice_picture = QT_QPA_PLATFORM=offscreen DEF_FILE=$(1)/final.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(1)/logs/picture_final.log 2>&1

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.odb flow/common/picture.tcl
	$(call slice_picture,$(SLICE_BUILD))

# abstract and timing views for the top, each corner in a session of its own. their SDC has
# no driving cells, whose delay would go into every arc of the views. they are written from the
# routed slice, so that the top's tree is balanced against its real clock insertion, and on
# sign-off's parasitics of it, as flat timing and the top's sign-off read the slice.
# SLICE_VIEWS_FROM=place gives early views with ideal clocks
.PHONY: views-slice
SLICE_VIEWS_FROM := final
SLICE_VIEW_SDC := $(SLICE_BUILD)/views/$(notdir $(SLICE_SDC))
SLICE_VIEWS := $(SLICE_BUILD)/$(SLICE).lef $(foreach corner,ss tt ff,$(SLICE_BUILD)/$(SLICE)_$(corner).lib)

views-slice: $(SLICE_VIEWS)

$(SLICE_VIEW_SDC): $(SLICE_SDC_ALL)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/$(SLICE).shared.sdc > $(@D)/$(SLICE).shared.sdc
	sed '/set_driving_cell/d' $(SLICE_SDC) > $@
	@! grep -H set_driving_cell $(@D)/*.sdc

# sign-off's parasitics of the routed slice, one file a corner. the router's own extraction
# gives the slice's nets about 7% more capacitance, which made the hold arcs of the views
# up to 13 ps optimistic against flat timing (Flat timing of Mopti-ECMP, Timing views against flat)
SLICE_VIEW_PARASITICS := $(SLICE_BUILD)/view_parasitics/parasitics
SLICE_VIEW_SPEFS := $(foreach corner,SS TT FF,$(SLICE_VIEW_PARASITICS)/$(corner).spef)

# the views of a slice layout: $(1) its build folder, $(2) its sign-off configuration, $(3) the
# stage they are written from
slice_view_spefs = $(foreach corner,SS TT FF,$(1)/view_parasitics/parasitics/$(corner).spef)

define slice_view_rules
.SECONDARY: $(foreach view,lef ss tt ff,$(1)/stamps/view_$(view).sha)

$(1)/stamps/view_%.sha: $(1)/$(3).odb $(SLICE_VIEW_SDC) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/views.tcl FORCE
	$$(call stamp,$$(pnr_settings) $(3))

$(1)/view_parasitics/parasitics/SS.spef: $(1)/final.odb
	rm -rf $(1)/view_parasitics
	@mkdir -p $(1)/logs
	signoff run signoff/$(2).toml --only parasitics --out $(1)/view_parasitics -j $$(SIGNOFF_JOBS) \
	  > $(1)/logs/view_parasitics.log 2>&1 || { tail -5 $(1)/logs/view_parasitics.log; exit 1; }
	@for spef in $(call slice_view_spefs,$(1)); do test -s $$$$spef || { echo "$$$$spef: not written"; exit 1; }; done

$(1)/view_parasitics/parasitics/TT.spef $(1)/view_parasitics/parasitics/FF.spef: $(1)/view_parasitics/parasitics/SS.spef
	@test -s $$@ || { echo "$$@: not written with $$<"; exit 1; }

ifeq ($(3),final)
$(1)/stamps/view_ss.sha $(1)/stamps/view_tt.sha $(1)/stamps/view_ff.sha: $(call slice_view_spefs,$(1))
endif

$(1)/$(SLICE).lef: $(1)/stamps/view_lef.sha
	$(call slice_env_in,$(1)) SDC_FILE=$(SLICE_VIEW_SDC) VIEW=lef VIEWS_FROM=$(3) \
	  $$(call pnr_cmd,$(SLICE_FLOW)/views.tcl,$(1)/logs/views_lef.log)

$(1)/$(SLICE)_%.lib: $(1)/stamps/view_%.sha
	$$(handoff_env) $(call slice_env_in,$(1)) SDC_FILE=$(SLICE_VIEW_SDC) VIEW=$$* VIEWS_FROM=$(3) \
	  VIEW_PARASITICS=$(1)/view_parasitics/parasitics \
	  $$(call pnr_cmd,$(SLICE_FLOW)/views.tcl,$(1)/logs/views_$$*.log)
	@grep -h "^views" $(1)/logs/views_$$*.log

# the mean insertion of the slice's registers, written with each timing view
$(1)/$(SLICE)_%.insertion: $(1)/$(SLICE)_%.lib
	@test -s $$@ || { echo "$$@: not written with $$<"; exit 1; }
endef

$(eval $(call slice_view_rules,$(SLICE_BUILD),$(SLICE),$(SLICE_VIEWS_FROM)))

# synthesis through global placement, with the checks that stop a landing
ci-slice: $(SLICE_BUILD)/place.odb flow/common/ci.tcl
	$(slice_env) $(call pnr_cmd,flow/common/ci.tcl,$(SLICE_BUILD)/logs/ci.log) \
	  || { grep -h "^ci" $(SLICE_BUILD)/logs/ci.log; exit 1; }
	@! grep -E "$(PNR_SDC_MISS)" $(SLICE_BUILD)/logs/ci.log || { echo "ci fail: a constraint matches nothing"; exit 1; }
	@grep -h "^ci" $(SLICE_BUILD)/logs/ci.log

top:
	@echo "$@: not written yet"; exit 1

# the top: eight slices as hard blocks, read through their abstract and timing views
TOP := mopti_ecmp
TOP_BUILD := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_RTL := rtl/common/ecmp_pkg.sv rtl/common/ecmp_sync.sv rtl/common/ecmp_reset_sync.sv \
  rtl/common/ecmp_clock_gate.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP).func.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
TOP_SDC_ALL := $(TOP_SDC) $(wildcard constraints/$(TOP).shared.sdc) /opt/signoff/sdc.tcl
TOP_SLICE_LEF := $(SLICE_BUILD)/$(SLICE).lef
TOP_SLICE_SS := $(SLICE_BUILD)/$(SLICE)_ss.lib
TOP_SLICE_FF := $(SLICE_BUILD)/$(SLICE)_ff.lib
TOP_TCL := $(TOP_FLOW)/setup.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/reports.tcl
# $(1) the slice's folder of views
top_slice_views = $(1)/$(SLICE).lef $(foreach corner,ss tt ff,$(1)/$(SLICE)_$(corner).lib) \
  $(foreach corner,ss ff,$(1)/$(SLICE)_$(corner).insertion)
TOP_SLICE_VIEWS := $(call top_slice_views,$(SLICE_BUILD))

# $(1) the top's build folder, $(2) the slice's folder of views
top_env_in = DESIGN=$(TOP) BUILD_DIR=$(1) FLOW_DIR=$(TOP_FLOW) SDC_FILE=$(TOP_SDC) \
  SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) SLICE_LEF=$(2)/$(SLICE).lef SLICE_VIEW_DIR=$(2)
top_env = $(call top_env_in,$(TOP_BUILD),$(SLICE_BUILD))

.PHONY: synth-top floorplan-top pdn-top place-top ci-top cts-top route-top sources-top

synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.png
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb $(TOP_BUILD)/place.png $(TOP_BUILD)/reports/place_hold_ff.txt
cts-top: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.png
route-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png
sources-top: $(TOP_BUILD)/power_sources.toml

# synthesis
$(TOP_BUILD)/stamps/synth.sha: $(TOP_RTL) $(TOP_SDC_ALL) $(TOP_SLICE_SS) tools/synth.tcl FORCE
	$(call stamp,$(call synth_top_cmd,SOURCES,SDC,NETLIST,REPORTS,VIEW))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sha
	@mkdir -p $(TOP_BUILD)/reports
	$(call synth_top_cmd,$(TOP_RTL),$(TOP_SDC),$@,$(TOP_BUILD)/reports,$(TOP_SLICE_SS))
	@grep -h "FLOW-040" $(TOP_BUILD)/reports/synth.log

# layout stages: each reads the database of the one before
$(TOP_BUILD)/stamps/floorplan.sha: $(TOP_BUILD)/synth.v $(TOP_SLICE_LEF) $(TOP_SDC_ALL) $(TOP_FLOW)/floorplan.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/stamps/pdn.sha: $(TOP_BUILD)/floorplan.odb $(TOP_SLICE_LEF) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/stamps/place.sha: $(TOP_BUILD)/pdn.odb $(TOP_SLICE_LEF) $(TOP_SLICE_SS) $(TOP_SDC_ALL) $(TOP_FLOW)/place.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

# the tree is balanced against the slice's insertion at SS and FF, from its views
$(TOP_BUILD)/stamps/cts.sha: $(TOP_BUILD)/place.odb $(TOP_SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_SHIFT_SDC) $(TOP_FLOW)/cts.tcl \
  flow/common/blocks.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/stamps/route.sha: $(TOP_BUILD)/cts.odb $(TOP_SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_SHIFT_SDC) $(TOP_FLOW)/route.tcl \
  flow/common/blocks.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/%.odb: $(TOP_BUILD)/stamps/%.sha
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(top_env) $(call pnr_cmd,$(TOP_FLOW)/$*.tcl,$(TOP_BUILD)/logs/$*.log)
	@grep -h "^stage" $(TOP_BUILD)/logs/$*.log || true

# global and detailed route into routed.odb, then the hold ECO on the extracted wires into
# padded.odb, and a second hold round on the padded layout's, fill and extraction, into
# final.odb, final.def, final.spef and final.v
$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/stamps/route.sha
	$(top_env) $(call pnr_cmd,$(TOP_FLOW)/route.tcl,$(TOP_BUILD)/logs/route.log)
	@grep -h "^stage" $(TOP_BUILD)/logs/route.log

# sign-off's parasitics of the routed layout, at FF, for the ECO
TOP_ECO_SPEF := $(TOP_BUILD)/eco_parasitics/parasitics/FF.spef
$(TOP_ECO_SPEF): $(TOP_BUILD)/routed.odb $(TOP_SLICE_VIEWS)
	rm -rf $(TOP_BUILD)/eco_parasitics
	signoff run signoff/$(TOP).toml -D layout=$(TOP_BUILD)/routed --only parasitics --out $(TOP_BUILD)/eco_parasitics \
	  -j $(SIGNOFF_JOBS) > $(TOP_BUILD)/logs/eco_parasitics.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/eco_parasitics.log; exit 1; }
	@test -s $@ || { echo "$@: not written"; exit 1; }

$(TOP_BUILD)/stamps/eco.sha: $(TOP_BUILD)/routed.odb $(TOP_ECO_SPEF) $(TOP_SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/pad.tcl flow/common/eco.tcl flow/common/blocks.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/padded.odb: $(TOP_BUILD)/stamps/eco.sha
	$(handoff_env) $(top_env) ECO_SPEF=$(TOP_ECO_SPEF) $(call pnr_cmd,$(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/logs/eco.log)
	@grep -h "^eco" $(TOP_BUILD)/logs/eco.log

# sign-off's parasitics of the padded layout, at FF, for the second round
TOP_MEND_SPEF := $(TOP_BUILD)/mend_parasitics/parasitics/FF.spef
$(TOP_MEND_SPEF): $(TOP_BUILD)/padded.odb $(TOP_SLICE_VIEWS)
	rm -rf $(TOP_BUILD)/mend_parasitics
	signoff run signoff/$(TOP).toml -D layout=$(TOP_BUILD)/padded --only parasitics --out $(TOP_BUILD)/mend_parasitics \
	  -j $(SIGNOFF_JOBS) > $(TOP_BUILD)/logs/mend_parasitics.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/mend_parasitics.log; exit 1; }
	@test -s $@ || { echo "$@: not written"; exit 1; }

$(TOP_BUILD)/stamps/mend.sha: $(TOP_BUILD)/padded.odb $(TOP_MEND_SPEF) $(TOP_SLICE_VIEWS) $(TOP_SDC_ALL) $(TOP_SHIFT_SDC) \
  $(TOP_FLOW)/mend.tcl flow/common/eco.tcl flow/common/blocks.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/stamps/mend.sha
	$(handoff_env) $(top_env) MEND_SPEF=$(TOP_MEND_SPEF) $(call pnr_cmd,$(TOP_FLOW)/mend.tcl,$(TOP_BUILD)/logs/mend.log)
	@grep -h "^stage\|^eco\|^boundary [a-z]*:" $(TOP_BUILD)/logs/mend.log

# GDS with the slice's own GDS in each slice and the kit's cell layouts. the slice's LEF goes by
# its full path, since the reader takes a relative one from the DEF's folder
top_lefs = $(filter-out %fakeram7_256x32.lef %fakeram_256x64.lef,$(SLICE_LEFS)) $(abspath $(1)/$(SLICE).lef)
TOP_LEFS := $(call top_lefs,$(SLICE_BUILD))

# $(1) the slice's build folder, whose LEF and GDS are taken, $(2) the folder of the log
top_gds = klayout -zz -r flow/common/gds.py -rd def_file=$(TOP_BUILD)/final.def -rd out_file=$@ -rd top=$(TOP) \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files='$(filter-out $(abspath $(TOP_SLICE_LEF)),$(TOP_LEFS)) $(abspath $(1)/$(SLICE).lef)' \
	  -rd cell_gds='$(SLICE_CELL_GDS)' -rd block_gds=$(1)/final.gds -rd allow_empty='fakeram.*' \
	  > $(2)/logs/gds.log 2>&1 || { cat $(2)/logs/gds.log; exit 1; }; grep -h "^gds" $(2)/logs/gds.log

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(SLICE_BUILD)/final.gds flow/common/gds.py
	$(call top_gds,$(SLICE_BUILD),$(TOP_BUILD))

# the bumps' feed points on the routed grid, for sign-off's drop analysis
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/final.odb $(TOP_FLOW)/bumps.tcl
	$(top_env) $(call pnr_cmd,$(TOP_FLOW)/bumps.tcl,$(TOP_BUILD)/logs/bumps.log)
	@grep -h "^bumps" $(TOP_BUILD)/logs/bumps.log

# the top's own abstract and timing views for the chip, each corner in a session of its own,
# from its constraints without the driving cells, on sign-off's parasitics of the routed top
# and with the register libraries as sign-off reads them
.PHONY: views-top
TOP_VIEW_SDC := $(TOP_BUILD)/views/$(notdir $(TOP_SDC))
top_views = $(1)/$(TOP).lef $(foreach corner,ss tt ff,$(1)/$(TOP)_$(corner).lib)
TOP_VIEWS := $(call top_views,$(TOP_BUILD))

views-top: $(TOP_VIEWS)

$(TOP_VIEW_SDC): $(TOP_SDC_ALL)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/$(TOP).shared.sdc > $(@D)/$(TOP).shared.sdc
	sed '/set_driving_cell/d' $(TOP_SDC) > $@
	@! grep -H set_driving_cell $(@D)/*.sdc

# sign-off's parasitics of the routed top, one file a corner, as for the slice's views
TOP_VIEW_PARASITICS := $(TOP_BUILD)/view_parasitics/parasitics
TOP_VIEW_SPEFS := $(foreach corner,SS TT FF,$(TOP_VIEW_PARASITICS)/$(corner).spef)

$(TOP_VIEW_PARASITICS)/SS.spef: $(TOP_BUILD)/final.odb $(TOP_SLICE_VIEWS)
	rm -rf $(TOP_BUILD)/view_parasitics
	@mkdir -p $(TOP_BUILD)/logs
	signoff run signoff/$(TOP).toml --only parasitics --out $(TOP_BUILD)/view_parasitics -j $(SIGNOFF_JOBS) \
	  > $(TOP_BUILD)/logs/view_parasitics.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/view_parasitics.log; exit 1; }
	@for spef in $(TOP_VIEW_SPEFS); do test -s $$spef || { echo "$$spef: not written"; exit 1; }; done

$(TOP_VIEW_PARASITICS)/TT.spef $(TOP_VIEW_PARASITICS)/FF.spef: $(TOP_VIEW_PARASITICS)/SS.spef
	@test -s $@ || { echo "$@: not written with $<"; exit 1; }

# the views of the routed top: $(1) their folder, $(2) the slice's folder of views, $(3) more
# environment. they are always written from the base's routed top and its parasitics
define top_view_rules
.SECONDARY: $(foreach view,lef ss tt ff,$(1)/stamps/view_$(view).sha)

$(1)/stamps/view_%.sha: $(TOP_BUILD)/final.odb $(TOP_VIEW_SDC) $(call top_slice_views,$(2)) $(TOP_FLOW)/views.tcl $(TOP_TCL) FORCE
	$$(call stamp,$$(pnr_settings))

$(1)/stamps/view_ss.sha $(1)/stamps/view_tt.sha $(1)/stamps/view_ff.sha: $(TOP_VIEW_SPEFS)

$(1)/$(TOP).lef: $(1)/stamps/view_lef.sha
	@mkdir -p $(1)/logs $(1)/reports
	$(call top_env_in,$(1),$(2)) $(3) SDC_FILE=$(TOP_VIEW_SDC) VIEW=lef $$(call pnr_cmd,$(TOP_FLOW)/views.tcl,$(1)/logs/views_lef.log)

$(1)/$(TOP)_%.lib: $(1)/stamps/view_%.sha
	@mkdir -p $(1)/logs $(1)/reports
	$$(handoff_env) $(call top_env_in,$(1),$(2)) $(3) SDC_FILE=$(TOP_VIEW_SDC) VIEW=$$* VIEW_PARASITICS=$(TOP_VIEW_PARASITICS) \
	  $$(call pnr_cmd,$(TOP_FLOW)/views.tcl,$(1)/logs/views_$$*.log)
	@grep -h "^views" $(1)/logs/views_$$*.log
endef

$(eval $(call top_view_rules,$(TOP_BUILD),$(SLICE_BUILD),))

# what the chip receives: the top's GDS with the slices inside, the abstracts and timing views of
# both levels, the routed netlists, sign-off's parasitics of each corner, the constraints by mode
# and their stand-alone copies by corner, the port budgets, and the flat timing report
.PHONY: handoff
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSION := openroad -threads 3 -no_init -no_splash -exit
HANDOFF_CHECK := sta -threads 3 -no_init -no_splash -exit

# the kit's register libraries without the condition on the clock gates' falling CLK to GCLK
# arc, as sign-off reads them. with the condition, a session in mode shift sees the gated
# registers' clock arrive otherwise, and misses sign-off's slack by up to 36 ps
HANDOFF_LIB_DIR := build/liberty
HANDOFF_SEQ_LIBS := $(addprefix $(HANDOFF_LIB_DIR)/,$(notdir $(foreach corner,$(HANDOFF_CORNERS),\
  $(filter %_SEQ_LVT_$(corner)_nldm_220123.lib %_SEQ_RVT_$(corner)_nldm_220123.lib %_SEQ_SLVT_$(corner)_nldm_220123.lib,\
  $($(corner)_LIBS)))))
handoff_libs = $(foreach lib,$($(1)_LIBS),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIB_DIR)/$(notdir $(lib)),$(lib)))
handoff_env = SS_LIBS='$(call handoff_libs,SS)' TT_LIBS='$(call handoff_libs,TT)' FF_LIBS='$(call handoff_libs,FF)'

$(HANDOFF_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	awk '/timing_type : combinational_fall;/ { fall = 1; print; next } \
	  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; next } { fall = 0; print }' $< > $@
	@test $$(wc -l < $@) -lt $$(wc -l < $<) || { echo "$@: no condition removed"; rm -f $@; exit 1; }

# the hold ECOs and the timing views of both levels read the register libraries as sign-off
# reads them
$(SLICE_BUILD)/stamps/eco.sha $(TOP_BUILD)/stamps/eco.sha: $(HANDOFF_SEQ_LIBS)
$(SLICE_BUILD)/stamps/view_ss.sha $(SLICE_BUILD)/stamps/view_tt.sha $(SLICE_BUILD)/stamps/view_ff.sha: $(HANDOFF_SEQ_LIBS)
$(TOP_BUILD)/stamps/view_ss.sha $(TOP_BUILD)/stamps/view_tt.sha $(TOP_BUILD)/stamps/view_ff.sha: $(HANDOFF_SEQ_LIBS)

# $(1) sign-off run, $(2) level, $(3) hand-off folder
handoff_spefs = for corner in $(HANDOFF_CORNERS); do \
  cp build/signoff/$(1)/parasitics/$$corner.spef $(3)/$(2)/$(2)_$${corner,,}.spef || exit 1; done

slice_views = $(1)/$(SLICE).lef $(foreach corner,ss tt ff,$(1)/$(SLICE)_$(corner).lib)

# the hand-off of one design: $(1) its folder, $(2) the slice's build folder, $(3) the folder of
# the top's GDS and views, $(4) the slice's sign-off run. the top's netlist and parasitics are
# always the base's, since no ECO changes the top's layout
define handoff_files
rm -rf $(1)
@mkdir -p $(1)/$(TOP) $(1)/$(SLICE) $(1)/reports
cp $(3)/final.gds $(1)/$(TOP)/$(TOP).gds
cp $(TOP_BUILD)/final.v $(1)/$(TOP)/$(TOP).v
$(call handoff_spefs,$(TOP),$(TOP),$(1))
cp $(call top_views,$(3)) constraints/$(TOP).*.sdc $(1)/$(TOP)/
cp $(2)/final.gds $(1)/$(SLICE)/$(SLICE).gds
$(call check_netlist_cmd,$(2)/final.odb,$(1)/$(SLICE)/$(SLICE).v,,$(2)/logs/handoff_netlist.log)
$(call handoff_spefs,$(4),$(SLICE),$(1))
cp $(call slice_views,$(2)) constraints/$(SLICE).*.sdc $(1)/$(SLICE)/
$(handoff_env) scripts/handoff_sdc --top $(SLICE) --netlist $(1)/$(SLICE)/$(SLICE).v \
  --spef '$(1)/$(SLICE)/$(SLICE)_{corner}.spef' --lefs '$(SLICE_LEFS)' --corners $(HANDOFF_CORNERS) \
  --sdc $(SLICE_SDC) $(SLICE_SHIFT_SDC) --session '$(HANDOFF_SESSION)' --out $(1)/$(SLICE) \
  --logs $(1)/reports/sdc --budgets $(1)/$(SLICE)/$(SLICE).budgets.csv
$(handoff_env) scripts/handoff_sdc --top $(TOP) --netlist $(1)/$(TOP)/$(TOP).v \
  --spef '$(1)/$(TOP)/$(TOP)_{corner}.spef' --lefs '$(call top_lefs,$(2))' --corners $(HANDOFF_CORNERS) \
  --block-libs '$(1)/$(SLICE)/$(SLICE)_{corner}.lib' \
  --sdc $(TOP_SDC) $(TOP_SHIFT_SDC) --session '$(HANDOFF_SESSION)' --out $(1)/$(TOP) \
  --logs $(1)/reports/sdc --budgets $(1)/$(TOP)/$(TOP).budgets.csv
endef

# the flat timing report of a hand-off: $(1) its folder
define handoff_flat_report
$(handoff_env) FLAT_SLICE_NETLIST=$(1)/$(SLICE)/$(SLICE).v FLAT_TOP_NETLIST=$(1)/$(TOP)/$(TOP).v \
  FLAT_SLICE_SPEF=$(1)/$(SLICE)/$(SLICE)_{corner}.spef FLAT_TOP_SPEF=$(1)/$(TOP)/$(TOP)_{corner}.spef \
  FLAT_SLICE_LIB=$(1)/$(SLICE)/$(SLICE)_{corner}.lib \
  scripts/handoff_flat --sta "$(HANDOFF_STA)" --out $(1)/flat_timing \
  --slice-sdc '$(1)/$(SLICE)/$(SLICE).{mode}.{corner}.sdc' --top-sdc '$(1)/$(TOP)/$(TOP).{mode}.{corner}.sdc' \
  | tee $(1)/flat_timing.txt
@cd $(1) && ls -1 */*.*
endef

handoff: route-top views-top views-slice $(HANDOFF_SEQ_LIBS)
	$(call handoff_files,$(HANDOFF),$(SLICE_BUILD),$(TOP_BUILD),$(SLICE))
	$(MAKE) --no-print-directory check-handoff
	$(call handoff_flat_report,$(HANDOFF))

# a fresh session on each level's hand-off netlist, SPEF and stand-alone SDC gives sign-off's
# setup and hold slack of every mode and corner within 1 ps. $(1) hand-off folder, $(2) the
# slice's build folder, $(3) the suffix of the sign-off runs
check_handoff = { status=0; for level in $(SLICE) $(TOP); do \
	  layout=$$(test $$level = $(SLICE) && echo $(2) || echo $(TOP_BUILD)); \
	  $(handoff_env) scripts/handoff_timing --top $$level --netlist $(1)/$$level/$$level.v \
	    --spef "$(1)/$$level/$${level}_{corner}.spef" --sdc "$(1)/$$level/$$level.{mode}.{corner}.sdc" \
	    $$(test $$level = $(TOP) && echo --block-libs '$(1)/$(SLICE)/$(SLICE)_{corner}.lib') \
	    --report build/signoff/$${level}$(3)/report.json --layout $$layout/final.def --corners $(HANDOFF_CORNERS) \
	    --session '$(HANDOFF_CHECK)' --out $(1)/reports/timing || status=1; \
	  done; exit $$status; } | tee $(1)/reports/timing.txt

.PHONY: check-handoff
check-handoff: $(HANDOFF_SEQ_LIBS)
	@$(call check_handoff,$(HANDOFF),$(SLICE_BUILD),)

# hold paths through slice ports with their clock paths expanded, in the slice alone, the flat
# design and the top with the slice's views, from the hand-off's files. TRACE_VIEWS points the
# third session at other views
.PHONY: trace-views
TRACE_PORTS ?= hdr_data[318] hdr_valid slot_grant wr_abort wr_ack res_data[10] res_data[39] scan_in[3] scan_out[1]
TRACE_INSTANCES ?= u_slice1 u_slice6
TRACE_MODE ?= shift
TRACE_CORNER ?= ss
TRACE_VIEWS ?= $(HANDOFF)/$(SLICE)
TRACE_OUT ?= $(HANDOFF)/trace

trace-views: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(TRACE_OUT)
	@for level in slice flat views; do \
	  if [ $$level = slice ]; then sdc=$(HANDOFF)/$(SLICE)/$(SLICE).$(TRACE_MODE).$(TRACE_CORNER).sdc; \
	  else sdc=$(HANDOFF)/$(TOP)/$(TOP).$(TRACE_MODE).$(TRACE_CORNER).sdc; fi; \
	  $(handoff_env) TRACE_LEVEL=$$level TRACE_CORNER=$(TRACE_CORNER) TRACE_SDC=$$sdc \
	    TRACE_PINS='$(TRACE_PORTS)' TRACE_INSTANCES='$(TRACE_INSTANCES)' \
	    TRACE_OUT=$(TRACE_OUT)/$${level}_$(TRACE_MODE)_$(TRACE_CORNER).rpt \
	    SLICE_NETLIST=$(HANDOFF)/$(SLICE)/$(SLICE).v SLICE_SPEF=$(HANDOFF)/$(SLICE)/$(SLICE)_$(TRACE_CORNER).spef \
	    TOP_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v TOP_SPEF=$(HANDOFF)/$(TOP)/$(TOP)_$(TRACE_CORNER).spef \
	    SLICE_LIB=$(TRACE_VIEWS)/$(SLICE)_$(TRACE_CORNER).lib \
	    $(HANDOFF_CHECK) scripts/views_trace.tcl > $(TRACE_OUT)/$${level}_$(TRACE_MODE)_$(TRACE_CORNER).log 2>&1 \
	    || { echo "trace-views: $$level session failed"; exit 1; }; \
	  echo "$(TRACE_OUT)/$${level}_$(TRACE_MODE)_$(TRACE_CORNER).rpt"; \
	done

# the top's own timing views against its routed netlist on sign-off's parasitics, port by port
# in mode func, from the hand-off's files. VIEWS_TIMING_VIEWS points at other views
.PHONY: views-timing-top
VIEWS_TIMING_VIEWS ?= $(HANDOFF)/$(TOP)
VIEWS_TIMING_OUT ?= $(HANDOFF)/views_timing

views-timing-top: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(dir $(VIEWS_TIMING_OUT))
	$(handoff_env) scripts/views_timing --top $(TOP) --netlist $(HANDOFF)/$(TOP)/$(TOP).v \
	  --spef '$(HANDOFF)/$(TOP)/$(TOP)_{corner}.spef' --sdc '$(HANDOFF)/$(TOP)/$(TOP).{mode}.{corner}.sdc' \
	  --block-libs '$(HANDOFF)/$(SLICE)/$(SLICE)_{corner}.lib' --views '$(VIEWS_TIMING_VIEWS)/$(TOP)_{corner}.lib' \
	  --corners $(HANDOFF_CORNERS) --session '$(HANDOFF_CHECK)' --out $(VIEWS_TIMING_OUT) | tee $(VIEWS_TIMING_OUT).txt

# hold at FF of the placed layout, in a session of its own
$(TOP_BUILD)/stamps/hold.sha: $(TOP_BUILD)/place.odb $(TOP_SLICE_FF) $(TOP_SDC_ALL) $(TOP_FLOW)/hold.tcl $(TOP_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(TOP_BUILD)/reports/place_hold_ff.txt: $(TOP_BUILD)/stamps/hold.sha
	$(top_env) CORNER=ff $(call pnr_cmd,$(TOP_FLOW)/hold.tcl,$(TOP_BUILD)/logs/hold.log)
	@grep -h "^hold" $(TOP_BUILD)/logs/hold.log

# the landing checks on the placed top. the raw resets are bounded by set_max_delay alone
ci-top: $(TOP_BUILD)/place.odb flow/common/ci.tcl
	$(top_env) CI_BOUNDED_INPUTS='rst_n ring_rst_n' $(call pnr_cmd,flow/common/ci.tcl,$(TOP_BUILD)/logs/ci.log) \
	  || { grep -h "^ci" $(TOP_BUILD)/logs/ci.log; exit 1; }
	@! grep -E "$(PNR_SDC_MISS)" $(TOP_BUILD)/logs/ci.log || { echo "ci fail: a constraint matches nothing"; exit 1; }
	@grep -h "^ci: [0-9]* macros" $(TOP_BUILD)/logs/ci.log

# pictures, from the DEF, without the supply grid, which covers the cells, at 0.07 um a pixel
# to stay within the 7,200 pixels of an image
$(TOP_BUILD)/%.png: $(TOP_BUILD)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/$*.def IMAGE_FILE=$@ EXTRA_LEFS=$(TOP_SLICE_LEF) \
	  HIDE_SUPPLY=1 RESOLUTION=0.07 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/logs/picture_$*.log 2>&1

# the README's picture: the routed top at 0.6 um a pixel
.PHONY: picture
picture: doc/mopti_ecmp.png

doc/mopti_ecmp.png: $(TOP_BUILD)/final.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_BUILD)/final.def IMAGE_FILE=$@ EXTRA_LEFS=$(TOP_SLICE_LEF) \
	  HIDE_SUPPLY=1 RESOLUTION=0.6 \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(TOP_BUILD)/logs/picture_readme.log 2>&1

# every level from RTL to GDS, then sign-off of each level, base and ECO 1, and the project's
# own checks on the routed layouts of the base and of ECO 1. each sign-off run's exit status is
# kept, so that a failing slice still lets the top and the checks run; the target fails at the
# end if any of them did
.PHONY: signoff signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1
signoff: signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1
	@status=0; $(MAKE) --no-print-directory -k CHECK_STAGE=final checks || status=1; \
	  $(MAKE) --no-print-directory -k checks-eco1 || status=1; \
	  for level in $(SLICE) $(TOP) $(SLICE)_eco1 $(TOP)_eco1; do \
	    echo "$$level: sign-off exit $$(cat build/signoff/$$level.status)"; \
	    test "$$(cat build/signoff/$$level.status)" = 0 || status=1; done; \
	  exit $$status

# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-slice: route-slice views-slice
	@mkdir -p build/signoff
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(SLICE).status

signoff-top: route-top | signoff-slice
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(TOP).status

# ECO 1: the base's RTL and testbench stay as they are, and the ECO's change is a set of
# patches in eco/, applied here to copies under build/eco1/src
ECO1_BUILD := build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco1-sources
eco1-sources: $(ECO1_SRC)/applied

$(ECO1_BUILD)/stamps/src.sha: $(ECO1_PATCHES) $(wildcard rtl/*/*.sv tb/*.sv tb/*/*) FORCE
	$(call stamp,$(ECO1_PATCHES))

$(ECO1_SRC)/applied: $(ECO1_BUILD)/stamps/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	printf '%s\n' $(ECO1_PATCHES) > $@

# the ECO's synthesis, from the patched copies of the slice's RTL
ECO1_SLICE := $(ECO1_BUILD)/$(SLICE)
ECO1_SLICE_RTL := $(addprefix $(ECO1_SRC)/,$(SLICE_RTL))

.PHONY: synth-slice-eco1 edits-slice-eco1 route-slice-eco1 views-slice-eco1 gds-top-eco1

synth-slice-eco1: $(ECO1_SLICE)/synth.v

$(ECO1_SRC)/%.sv: $(ECO1_SRC)/applied
	@test -f $@ || { echo "$@: not among the ECO's sources"; exit 1; }

# built like the base's synthesis: its operators as the base's choices file records them, so
# that the parts that ECO 1 leaves alone come out as in the base's netlist, against which
# sign-off's equivalence check proves the ECO's layout. built on its own, the CRC's parity trees
# came out otherwise, and the check left level1_hash[14] undecided
ECO1_LIKE := $(SLICE_BUILD)/reports/synth_choices.txt

$(ECO1_LIKE): $(SLICE_BUILD)/synth.v
	@test -s $@ || { echo "$@: not written by the base's synthesis"; exit 1; }

$(ECO1_SLICE)/stamps/synth.sha: $(ECO1_SLICE_RTL) $(SLICE_SDC_ALL) tools/synth.tcl $(ECO1_LIKE) FORCE
	$(call stamp,$(call synth_cmd,$(SLICE),SOURCES,SDC,NETLIST,REPORTS,LIKE))

$(ECO1_SLICE)/synth.v: $(ECO1_SLICE)/stamps/synth.sha
	@mkdir -p $(ECO1_SLICE)/reports
	$(call synth_cmd,$(SLICE),$(ECO1_SLICE_RTL),$(SLICE_SDC),$@,$(ECO1_SLICE)/reports,$(ECO1_LIKE))
	@grep -h "FLOW-063" $(ECO1_SLICE)/reports/synth.log
	@grep -h "FLOW-040" $(ECO1_SLICE)/reports/synth.log

# the edit list on the base's routed slice, from the ECO's generator. ECO1_EDITS=FILE lays out
# another list
ECO1_GENERATOR := scripts/eco1_edits.py
ECO1_EDITS ?= $(ECO1_SLICE)/edits.tcl

edits-slice-eco1: $(ECO1_SLICE)/edits.tcl

$(SLICE_BUILD)/final.def: $(SLICE_BUILD)/final.odb
	@test -s $@ || { echo "$@: not written with $<"; exit 1; }

# the generator checks its edited netlist against the ECO's synthesis before it writes the list
$(ECO1_SLICE)/stamps/edits.sha: $(SLICE_BUILD)/final.def $(ECO1_SLICE)/synth.v $(wildcard $(ECO1_GENERATOR)) FORCE
	$(call stamp,python3 $(ECO1_GENERATOR) $(SS_LIBS))

$(ECO1_SLICE)/edits.tcl: $(ECO1_SLICE)/stamps/edits.sha
	@test -f $(ECO1_GENERATOR) || { echo "$@: the edit generator $(ECO1_GENERATOR) is not there"; exit 1; }
	@mkdir -p $(ECO1_SLICE)/logs
	python3 $(ECO1_GENERATOR) $(SLICE_BUILD)/final.def $(ECO1_SLICE)/synth.v $@ > $(ECO1_SLICE)/logs/edits.log 2>&1 \
	  || { tail -5 $(ECO1_SLICE)/logs/edits.log; exit 1; }
	@test -s $@ || { echo "$@: not written by $(ECO1_GENERATOR)"; exit 1; }
	@grep -h "^eco1" $(ECO1_SLICE)/logs/edits.log | tail -3

# the ECO's layout: the edits on the base's routed slice, their nets routed on M2 to M4 and
# spliced into the base's DEF, then the database, extraction and reports of the result
eco1_env = $(call slice_env_in,$(ECO1_SLICE)) ECO_BASE=$(SLICE_BUILD)/final ECO_EDITS=$(ECO1_EDITS)

route-slice-eco1: $(ECO1_SLICE)/final.odb $(ECO1_SLICE)/final.gds $(ECO1_SLICE)/final.png

$(ECO1_SLICE)/stamps/eco1.sha: $(SLICE_BUILD)/final.def $(ECO1_EDITS) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/eco1.tcl \
  flow/common/metal_eco.tcl FORCE
	$(call stamp,$(pnr_settings))

$(ECO1_SLICE)/final.def: $(ECO1_SLICE)/stamps/eco1.sha
	@mkdir -p $(ECO1_SLICE)/reports $(ECO1_SLICE)/logs
	$(eco1_env) $(call pnr_cmd,$(SLICE_FLOW)/eco1.tcl,$(ECO1_SLICE)/logs/eco1.log)
	@grep -h "^eco1" $(ECO1_SLICE)/logs/eco1.log

$(ECO1_SLICE)/stamps/final.sha: $(ECO1_SLICE)/final.def $(SLICE_SDC_ALL) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/eco1_final.tcl \
  flow/common/eco.tcl $(COMMON_TCL) FORCE
	$(call stamp,$(pnr_settings))

$(ECO1_SLICE)/final.odb: $(ECO1_SLICE)/stamps/final.sha
	$(eco1_env) $(call pnr_cmd,$(SLICE_FLOW)/eco1_final.tcl,$(ECO1_SLICE)/logs/eco1_final.log)
	@grep -h "^stage\|^clock" $(ECO1_SLICE)/logs/eco1_final.log

$(ECO1_SLICE)/final.gds: $(ECO1_SLICE)/final.odb flow/common/gds.py
	$(call slice_gds,$(ECO1_SLICE))

$(ECO1_SLICE)/final.png: $(ECO1_SLICE)/final.odb flow/common/picture.tcl
	$(call slice_picture,$(ECO1_SLICE))

# the ECO script stops on bad edit lists: a pin connected while it is still on a net, and a
# change to a net whose port lies above M4. $(1) case, $(2) the line that must fail
ECO1_CASES := build/checks/cases/eco1
eco1_case = if $(call slice_env_in,$(ECO1_CASES)) ECO_BASE=$(SLICE_BUILD)/final ECO_EDITS=tests/cases/eco1_$(1).tcl \
	  $(call pnr_cmd,$(SLICE_FLOW)/eco1.tcl,$(ECO1_CASES)/$(1).log); then \
	  echo "eco1_$(1): the ECO script passed a bad edit list FAIL"; exit 1; fi; \
	  grep -m1 "$(2)" $(ECO1_CASES)/$(1).log \
	  || { echo "eco1_$(1): the ECO script failed, but not on /$(2)/ (see $(ECO1_CASES)/$(1).log) FAIL"; exit 1; }

.PHONY: check-eco1-script-cases
check-eco1-script-cases: $(SLICE_BUILD)/final.def
	@mkdir -p $(ECO1_CASES)/reports
	@$(call eco1_case,pin_on_net,finds the pin still on)
	@$(call eco1_case,port_above_m4,reaches the port .* above M4)

# the ECO slice's views for the top, as the base's, on sign-off's parasitics of the ECO layout
ECO1_SLICE_VIEWS := $(ECO1_SLICE)/$(SLICE).lef $(foreach corner,ss tt ff,$(ECO1_SLICE)/$(SLICE)_$(corner).lib)

views-slice-eco1: $(ECO1_SLICE_VIEWS)

$(eval $(call slice_view_rules,$(ECO1_SLICE),$(SLICE)_eco1,final))

$(foreach view,ss tt ff,$(ECO1_SLICE)/stamps/view_$(view).sha): $(HANDOFF_SEQ_LIBS)

# the base top's layout with the ECO slice's abstract and GDS in each slice
ECO1_TOP := $(ECO1_BUILD)/$(TOP)

gds-top-eco1: $(ECO1_TOP)/final.gds

$(ECO1_TOP)/final.gds: $(TOP_BUILD)/final.odb $(ECO1_SLICE)/final.gds $(ECO1_SLICE)/$(SLICE).lef flow/common/gds.py
	@mkdir -p $(ECO1_TOP)/logs
	$(call top_gds,$(ECO1_SLICE),$(ECO1_TOP))

# the start of the top's frozen check: the base top's final DEF read into an OpenROAD database,
# the same layout in a file other than the final one, as the check requires. the layout tool's
# own database can't be read by the check's OpenROAD
$(ECO1_TOP)/start.odb: $(TOP_BUILD)/final.odb $(TOP_SLICE_LEF) flow/common/def_database.tcl
	@mkdir -p $(ECO1_TOP)/logs
	EXTRA_LEFS=$(TOP_SLICE_LEF) DEF_FILE=$(TOP_BUILD)/final.def OUT_FILE=$@ \
	  openroad -threads $(THREADS_PNR) -no_init -no_splash -exit flow/common/def_database.tcl > $(ECO1_TOP)/logs/start.log 2>&1 \
	  || { tail -5 $(ECO1_TOP)/logs/start.log; exit 1; }

# sign-off of ECO 1: the slice's run judges the ECO layout against the base's, and the top's
# run the base's top around the ECO slice's views and GDS
signoff-slice-eco1: route-slice-eco1 $(ECO1_SLICE)/synth.v
	@mkdir -p build/signoff
	signoff run signoff/$(SLICE)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(SLICE)_eco1.status

signoff-top-eco1: route-top views-slice-eco1 gds-top-eco1 $(ECO1_TOP)/start.odb | signoff-slice-eco1
	signoff run signoff/$(TOP)_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > build/signoff/$(TOP)_eco1.status

# the ECO's hand-off, in build/eco1/handoff: the ECO slice, and the base's top around it with the
# merged GDS. the top's views are written again from the base's routed top, with the ECO slice's
# views in each slice
ECO1_HANDOFF := $(ECO1_BUILD)/handoff
ECO1_TOP_VIEWS := $(call top_views,$(ECO1_TOP))

.PHONY: views-top-eco1 handoff-eco1 check-handoff-eco1
views-top-eco1: $(ECO1_TOP_VIEWS)

$(eval $(call top_view_rules,$(ECO1_TOP),$(ECO1_SLICE),VIEWS_LAYOUT=$(TOP_BUILD)))

$(foreach view,ss tt ff,$(ECO1_TOP)/stamps/view_$(view).sha): $(HANDOFF_SEQ_LIBS)

handoff-eco1: route-top route-slice-eco1 views-slice-eco1 views-top-eco1 gds-top-eco1 $(HANDOFF_SEQ_LIBS)
	$(call handoff_files,$(ECO1_HANDOFF),$(ECO1_SLICE),$(ECO1_TOP),$(SLICE)_eco1)
	$(MAKE) --no-print-directory check-handoff-eco1
	$(call handoff_flat_report,$(ECO1_HANDOFF))

check-handoff-eco1: $(HANDOFF_SEQ_LIBS)
	@$(call check_handoff,$(ECO1_HANDOFF),$(ECO1_SLICE),_eco1)

include ci.mk
