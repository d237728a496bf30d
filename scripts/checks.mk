# the project's own checks, beside sign-off. each prints a line a figure and ends
# with PASS or FAIL; a missing input fails
include tools/checks.mk

CHECKS := build/checks
CHECK_STAGE ?= place
CHECK_SLICE_BUILD ?= build/ecmp_slice
CHECK_SLICE_DEF ?= $(CHECK_SLICE_BUILD)/$(CHECK_STAGE).def
CHECK_TOP_DEF ?= build/mopti_ecmp/$(CHECK_STAGE).def
CHECK_VT_FILES ?= $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)

.PHONY: checks check-floorplan-slice check-floorplan-top check-vt check-scan-slice check-scan-top \
  check-fourstate check-fourstate-netlist check-ir check-flat-timing check-flat-timing-placed check-hold-cells \
  check-power check-pulses check-power-window check-eco1-cases check-eco1-script-cases check-cases check-layout-commands \
  checks-eco1

checks: check-floorplan-slice check-floorplan-top check-vt check-scan-slice check-scan-top \
  check-fourstate check-fourstate-netlist check-ir check-flat-timing check-hold-cells \
  check-power check-pulses check-power-window check-eco1-cases check-eco1-script-cases check-layout-commands

check-floorplan-slice:
	scripts/check_floorplan slice --def $(CHECK_SLICE_DEF) $(CHECK_FLOORPLAN_FLAGS)

check-floorplan-top:
	scripts/check_floorplan top --def $(CHECK_TOP_DEF)

check-vt:
	scripts/vt_mix $(CHECK_VT_FILES)

# commands and options of the layout scripts and constraints that the router takes and OpenROAD
# does not, from both tools' command lists and OpenROAD's help. answers that differ are not
# seen here
LAYOUT_COMMANDS := $(CHECKS)/layout_commands
LAYOUT_LISTINGS := $(LAYOUT_COMMANDS)/openroad.txt $(LAYOUT_COMMANDS)/router.txt

$(LAYOUT_COMMANDS)/openroad.txt: scripts/layout_commands.tcl FORCE
	@mkdir -p $(@D)
	$(LAYOUT_COMMANDS_OPENROAD) $< > $@ 2>&1

$(LAYOUT_COMMANDS)/router.txt: scripts/layout_commands.tcl FORCE
	@mkdir -p $(@D)
	$(LAYOUT_COMMANDS_ROUTER) $< > $@ 2>&1

check-layout-commands: $(LAYOUT_LISTINGS)
	scripts/layout_commands --openroad $(LAYOUT_COMMANDS)/openroad.txt --router $(LAYOUT_COMMANDS)/router.txt \
	  $(wildcard flow/*/*.tcl constraints/*.sdc)

# netlist of a design's stage: $(1) design
check_build = $(if $(filter ecmp_slice,$(1)),$(CHECK_SLICE_BUILD),build/$(1))

define stage_netlist
	@mkdir -p $(CHECKS)/netlists
	@test -f $(call check_build,$(1))/$(CHECK_STAGE).odb || { echo "missing $(call check_build,$(1))/$(CHECK_STAGE).odb"; echo "$@: FAIL"; exit 1; }
	$(call check_netlist_cmd,$(call check_build,$(1))/$(CHECK_STAGE).odb,$(CHECKS)/netlists/$(1)_$(CHECK_STAGE).v,,$(CHECKS)/netlists/$(1)_$(CHECK_STAGE).log)
endef

check-scan-slice:
	$(call stage_netlist,ecmp_slice)
	scripts/scan_shift $(CHECKS)/netlists/ecmp_slice_$(CHECK_STAGE).v --top ecmp_slice \
	  --build $(CHECKS)/scan_shift/ecmp_slice_$(CHECK_STAGE)

# chains 0 to 31 run through the slices, whose netlist is read with the top's
check-scan-top:
	$(call stage_netlist,ecmp_slice)
	$(call stage_netlist,mopti_ecmp)
	scripts/scan_shift $(CHECKS)/netlists/mopti_ecmp_$(CHECK_STAGE).v $(CHECKS)/netlists/ecmp_slice_$(CHECK_STAGE).v \
	  --top mopti_ecmp --build $(CHECKS)/scan_shift/mopti_ecmp_$(CHECK_STAGE)

CHECK_DESIGN ?= design.json

check-fourstate:
	scripts/fourstate --sim "$(FOURSTATE_SIM)" --design $(CHECK_DESIGN) --build $(CHECKS)/fourstate

# the same testbench on the netlists of a stage, the slices' read with the top's
check-fourstate-netlist:
	$(call stage_netlist,ecmp_slice)
	$(call stage_netlist,mopti_ecmp)
	scripts/fourstate --sim "$(FOURSTATE_NETLIST_SIM)" --build $(CHECKS)/fourstate_$(CHECK_STAGE) \
	  --netlists $(CHECKS)/netlists/ecmp_slice_$(CHECK_STAGE).v $(CHECKS)/netlists/mopti_ecmp_$(CHECK_STAGE).v

# the sign-off runs and configurations of both levels
CHECK_SLICE_RUN ?= build/signoff/ecmp_slice
CHECK_TOP_RUN ?= build/signoff/mopti_ecmp
CHECK_SLICE_CONFIG ?= signoff/ecmp_slice.toml
CHECK_TOP_CONFIG ?= signoff/mopti_ecmp.toml

check-ir:
	scripts/ir_sum --slice $(CHECK_SLICE_RUN)/report.json --top $(CHECK_TOP_RUN)/report.json

# workload power of both sign-off runs by class, and each slice SRAM's clock pulses against
# its enable over the power window. check-pulses fails on release 1.1's layout, whose SRAM
# clocks run in every cycle
# every SRAM is counted, with its allowance, at no less than the specification's estimate
check-power:
	scripts/power_classes $(CHECK_SLICE_RUN) $(CHECK_TOP_RUN) \
	  --slice-config $(CHECK_SLICE_CONFIG) --top-config $(CHECK_TOP_CONFIG) \
	  --estimate fakeram_256x64=2.5 --estimate fakeram7_256x32=1.5

# the sign-off configurations' power window against the workload run
check-power-window:
	scripts/power_window --design $(CHECK_DESIGN) --build $(CHECKS)/power_window --check $(CHECK_SLICE_CONFIG) $(CHECK_TOP_CONFIG)

check-pulses:
	scripts/macro_pulses $(CHECK_SLICE_RUN) --config $(CHECK_SLICE_CONFIG)

# each ECO 1 case of the patched testbench, alone, fails on the base RTL with lines that name it,
# unless the ECO leaves its outcome unchanged, and passes on the ECO's RTL
check-eco1-cases: eco1-sources
	scripts/eco1_cases --sim "$(BENCH_SIM)" --build $(CHECKS)/eco1_cases

# the worst setup path at SS and hold path at FF through ECO 1's spares, on sign-off's netlist
# and parasitics of the ECO's slice: reports for the records, not checks
ECO1_PATHS := $(CHECKS)/eco1/paths
ECO1_PATHS_STA := sta -no_init -no_splash -exit
.PHONY: eco1-paths
eco1-paths: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(ECO1_PATHS)
	@$(foreach corner,ss ff,$(handoff_env) MACRO_LIBS='$(MACRO_LIBS)' PATHS_CORNER=$(corner) \
	  PATHS_NETLIST=build/signoff/ecmp_slice_eco1/layout/final.v \
	  PATHS_SPEF=build/signoff/ecmp_slice_eco1/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef \
	  PATHS_SDC=constraints/ecmp_slice.func.sdc PATHS_EDITS=build/eco1/ecmp_slice/edits.tcl \
	  PATHS_OUT=$(ECO1_PATHS)/$(corner).rpt $(ECO1_PATHS_STA) scripts/eco1_paths.tcl > $(ECO1_PATHS)/$(corner).log 2>&1 \
	  && tail -n 1 $(ECO1_PATHS)/$(corner).log &&) true

# the same paths in the router's timer, in which flat timing and the hand-off's flat report run:
# it adds a delay on a cell whose inputs switch together, which OpenSTA and sign-off don't
.PHONY: eco1-paths-router
eco1-paths-router:
	@$(MAKE) --no-print-directory eco1-paths ECO1_PATHS_STA="$(HANDOFF_STA)" ECO1_PATHS=$(CHECKS)/eco1/paths_router

# flat timing reads sign-off's final netlists and extracted parasitics; {CORNER} is SS or FF
FLAT_SLICE_NETLIST ?= build/signoff/ecmp_slice/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/mopti_ecmp/layout/final.v
FLAT_SLICE_SPEF ?= build/signoff/ecmp_slice/parasitics/{CORNER}.spef
FLAT_TOP_SPEF ?= build/signoff/mopti_ecmp/parasitics/{CORNER}.spef
flat_env = FLAT_LEFS='$(SLICE_LEFS)' FLAT_SLICE_SDC='constraints/ecmp_slice.{mode}.sdc' FLAT_TOP_SDC='constraints/mopti_ecmp.{mode}.sdc'

# the header stations' lead and the bound on the rest of the station-to-slice skew, by corner
# (Slice port budgets, section Input hold)
FLAT_HEADER_LEAD ?= ss=16 ff=10
FLAT_SKEW_BOUND ?= ss=27 ff=15
flat_skew_plan = --header-lead '$(FLAT_HEADER_LEAD)' --skew-bound '$(FLAT_SKEW_BOUND)'

# the register libraries are read as sign-off reads them, without the condition on the clock
# gates' falling arc, since the kit's own copies move the gated registers' clock by up to 25 ps
check-flat-timing: $(HANDOFF_SEQ_LIBS)
	$(handoff_env) $(flat_env) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF='$(FLAT_SLICE_SPEF)' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	  scripts/flat_timing --sta "$(FLAT_STA)" --alone-sta "$(FLAT_ALONE_STA)" --build $(CHECKS)/flat_timing $(flat_skew_plan)

# the same on the placed databases, with estimated parasitics and ideal clocks, which
# shakes out the script before routing; its slacks are no sign-off figures
placed_netlist = $(call check_netlist_cmd,$(2),$(1).v,$(1).spef,$(1).log)

define placed_netlists
	@mkdir -p $(CHECKS)/netlists
	$(foreach design,ecmp_slice mopti_ecmp,$(call placed_netlist,$(CHECKS)/netlists/$(design)_place,build/$(design)/place.odb) &&) true
endef

check-flat-timing-placed: $(HANDOFF_SEQ_LIBS)
	$(placed_netlists)
	$(handoff_env) $(flat_env) FLAT_PROPAGATED=0 \
	  FLAT_SLICE_NETLIST=$(CHECKS)/netlists/ecmp_slice_place.v FLAT_TOP_NETLIST=$(CHECKS)/netlists/mopti_ecmp_place.v \
	  FLAT_SLICE_SPEF=$(CHECKS)/netlists/ecmp_slice_place.spef FLAT_TOP_SPEF=$(CHECKS)/netlists/mopti_ecmp_place.spef \
	  scripts/flat_timing --sta "$(FLAT_STA)" --alone-sta "$(FLAT_ALONE_STA)" --build $(CHECKS)/flat_timing_placed $(flat_skew_plan)

# release 1.1 allows half the hold cells of release 1.0 at each level, as cells,um2. release 1.0
# itself exceeds these, so the target is not part of make checks
HOLD_LIMIT_TOP := 8065,609
HOLD_LIMIT_SLICE := 1283,92

check-hold-cells:
	@mkdir -p $(CHECKS)
	scripts/hold_cells --def $(CHECK_SLICE_DEF) --def $(CHECK_TOP_DEF) --lef $(TOP_SLICE_LEF) \
	  --limit ecmp_slice=$(HOLD_LIMIT_SLICE) --limit mopti_ecmp=$(HOLD_LIMIT_TOP) --csv $(CHECKS)/hold_cells_$(CHECK_STAGE).csv

# every check fails on its bad inputs under tests/cases
check-cases: $(HANDOFF_SEQ_LIBS) eco1-sources $(LAYOUT_LISTINGS)
	$(placed_netlists)
	$(handoff_env) FLAT_LEFS='$(SLICE_LEFS)' FOURSTATE_SIM="$(FOURSTATE_SIM)" FLAT_STA="$(FLAT_STA)" FLAT_ALONE_STA="$(FLAT_ALONE_STA)" \
	  BENCH_SIM="$(BENCH_SIM)" \
	  SPARES_PNR="$(CHECKS_PNR)" \
	  FLAT_HEADER_LEAD='$(FLAT_HEADER_LEAD)' FLAT_SKEW_BOUND='$(FLAT_SKEW_BOUND)' \
	  scripts/cases $(CHECKS)/cases

# the checks that ECO 1's slice can change, on its routed layout, its netlist with the base's top,
# its sign-off runs and its RTL and testbench, into build/checks/eco1. left out: the Vt mix and
# the top's floorplan, since sign-off's frozen checks hold every cell, its master and its place
# in the slice and the whole layout of the top; and the ECO's cases, which make checks runs
ECO1_CHECK_VARIABLES := CHECKS=$(CHECKS)/eco1 CHECK_STAGE=final CHECK_SLICE_BUILD=build/eco1/ecmp_slice \
  CHECK_FLOORPLAN_FLAGS=--after-eco \
  CHECK_DESIGN=designs/mopti_ecmp_eco1.json CHECK_SLICE_RUN=build/signoff/ecmp_slice_eco1 \
  CHECK_TOP_RUN=build/signoff/mopti_ecmp_eco1 CHECK_SLICE_CONFIG=signoff/ecmp_slice_eco1.toml \
  CHECK_TOP_CONFIG=signoff/mopti_ecmp_eco1.toml FLAT_SLICE_NETLIST=build/signoff/ecmp_slice_eco1/layout/final.v \
  FLAT_SLICE_SPEF='build/signoff/ecmp_slice_eco1/parasitics/{CORNER}.spef'
ECO1_CHECKS := check-floorplan-slice check-scan-slice check-scan-top check-fourstate check-fourstate-netlist \
  check-flat-timing check-hold-cells check-ir check-power check-pulses check-power-window

checks-eco1: eco1-sources
	$(MAKE) --no-print-directory -k $(ECO1_CHECK_VARIABLES) $(ECO1_CHECKS)
