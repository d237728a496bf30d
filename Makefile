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
SLICE_SDC_ALL := $(SLICE_SDC) $(wildcard constraints/$(SLICE).shared.sdc) /opt/signoff/sdc.tcl

COMMON_TCL := flow/common/scan.tcl flow/common/reports.tcl

# content stamp: holds the sha256 of the prerequisites and of the settings in $(1),
# and is rewritten only when these change, so dates alone redo no stage
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(subst ',,$(1))' | sha256sum; } > $@.tmp
	@if cmp -s $@.tmp $@; then rm -f $@.tmp; else mv $@.tmp $@; echo "$@: inputs changed"; fi
endef

# environment of the layout scripts
slice_env = DESIGN=$(SLICE) BUILD_DIR=$(SLICE_BUILD) FLOW_DIR=$(SLICE_FLOW) SDC_FILE=$(SLICE_SDC)

.PHONY: synth-slice floorplan-slice pdn-slice place-slice ci-slice cts-slice route-slice top FORCE
FORCE:

synth-slice: $(SLICE_BUILD)/synth.v
floorplan-slice: $(SLICE_BUILD)/floorplan.odb
pdn-slice: $(SLICE_BUILD)/pdn.odb
place-slice: $(SLICE_BUILD)/place.odb $(SLICE_BUILD)/place.png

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

$(SLICE_BUILD)/%.odb: $(SLICE_BUILD)/stamps/%.sha
	@mkdir -p $(SLICE_BUILD)/reports $(SLICE_BUILD)/logs
	$(slice_env) $(call pnr_cmd,$(SLICE_FLOW)/$*.tcl,$(SLICE_BUILD)/logs/$*.log)
	@grep -h "^stage" $(SLICE_BUILD)/logs/$*.log || true

# picture of the placed layout, from its DEF
$(SLICE_BUILD)/place.png: $(SLICE_BUILD)/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(SLICE_BUILD)/place.def IMAGE_FILE=$@ \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(SLICE_BUILD)/logs/picture.log 2>&1

# synthesis through global placement, with the checks that stop a landing
ci-slice: $(SLICE_BUILD)/place.odb flow/common/ci.tcl
	$(slice_env) $(call pnr_cmd,flow/common/ci.tcl,$(SLICE_BUILD)/logs/ci.log) \
	  || { grep -h "^ci" $(SLICE_BUILD)/logs/ci.log; exit 1; }
	@! grep -E "$(PNR_SDC_MISS)" $(SLICE_BUILD)/logs/ci.log || { echo "ci fail: a constraint matches nothing"; exit 1; }
	@grep -h "^ci" $(SLICE_BUILD)/logs/ci.log

cts-slice route-slice top:
	@echo "$@: not written yet"; exit 1
