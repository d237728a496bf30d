include tools/equivalence.mk

# the project's own checks, or targets that fail until they are there
ifneq ($(wildcard scripts/checks.mk),)
ifeq ($(filter scripts/checks.mk,$(MAKEFILE_LIST)),)
include scripts/checks.mk
endif
else
check-floorplan-slice check-scan-slice:
	@echo "ci fail: $@ needs the project's checks in scripts/checks.mk, which is missing"; exit 1
endif

# continuous integration
CI := build/ci
CI_SIGNOFF_CORES := 4
CI_COMMANDS := python3 signoff openroad verilator klayout $(TOOL_COMMANDS)

.PHONY: ci ci-steps ci-function ci-equivalence ci-early ci-checks ci-eco1 equivalence-case-slice

# every step runs at most 4 threads, and two steps run at a time. the slice's views come
# from its placed layout, because CI stops at global placement
ci:
	@for command in $(CI_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "ci fail: $$command is not installed"; exit 1; }; done
	@$(MAKE) --no-print-directory -j 2 SLICE_VIEWS_FROM=place ci-steps
	@echo "ci: every step passed"

ci-steps: ci-slice $(CI)/signoff/$(SLICE).function.txt ci-equivalence ci-early ci-checks \
  $(CI)/signoff/$(TOP).function.txt ci-eco1

ci-function: $(CI)/signoff/$(SLICE).function.txt $(CI)/signoff/$(TOP).function.txt
ci-eco1: $(CI)/signoff/$(SLICE)_eco1.function.txt $(CI)/checks/eco1_cases.txt
ci-equivalence: $(CI)/equivalence/$(SLICE).txt
ci-early: $(CI)/signoff/$(SLICE).early.txt $(CI)/signoff/$(TOP).early.txt
ci-checks: $(CI)/checks/$(SLICE).txt $(CI)/checks/layout_commands.txt

# sign-off passes on PASS, on OPEN (whatever fails is pending) and on PARTIAL (checks left
# out), each with exit 0. $(1) configuration, $(2) options; the run's folder and log are
# named after the target
define ci_signoff
	@mkdir -p $(@D)
	@echo "signoff run $(1) $(2) --out $(basename $@)"
	@signoff run $(1) $(2) -j $(CI_SIGNOFF_CORES) --out $(basename $@) > $(basename $@).log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(basename $@).log); \
	  if [ $$status -eq 0 ] && [[ $$verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL)\  ]]; then \
	    echo "$$verdict" > $@; echo "$(notdir $(basename $@)): $$verdict ($$SECONDS s)"; \
	  else \
	    grep -E '^(FAIL|ERROR) |^ +fail ' $(basename $@).log; \
	    echo "ci fail: $(notdir $(basename $@)) exits $$status after $$SECONDS s: $$verdict"; exit 1; \
	  fi
endef

# benches, mutants and coverage, on the RTL. the two levels run the same testbench, so the top's waits for the
# slice's, and the layout steps take the other job
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
CI_FUNCTION_INPUTS := design.json $(wildcard designs/*.json rtl/*/*.sv tb/*.sv tb/*/* tb/pending signoff/*)

$(CI)/signoff/$(SLICE).function.txt: $(CI_FUNCTION_INPUTS)
	$(call ci_signoff,signoff/$(SLICE).toml,--only $(CI_FUNCTION_CHECKS))

$(CI)/signoff/$(TOP).function.txt: $(CI_FUNCTION_INPUTS) | $(CI)/signoff/$(SLICE).function.txt
	$(call ci_signoff,signoff/$(TOP).toml,--only $(CI_FUNCTION_CHECKS))

# the patched testbench on ECO 1's RTL, then each of its cases alone on the base RTL and the
# ECO's. they wait for the layout steps, whose job they then take, since make would otherwise
# start them ahead of the slice's floorplan and hold up the top's layout
$(CI)/signoff/$(SLICE)_eco1.function.txt: $(CI_FUNCTION_INPUTS) $(ECO1_SRC)/applied | ci-equivalence ci-early ci-checks
	$(call ci_signoff,signoff/$(SLICE)_eco1.toml,--only $(CI_FUNCTION_CHECKS))

$(CI)/checks/eco1_cases.txt: $(ECO1_SRC)/applied design.json $(wildcard designs/*.json scripts/eco1_cases) \
  | $(CI)/signoff/$(SLICE)_eco1.function.txt
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory check-eco1-cases CHECKS=$(CI)/checks > $(basename $@).log 2>&1; \
	  status=$$?; tail -n 1 $(basename $@).log; \
	  if [ $$status -ne 0 ]; then grep -h 'FAIL\|error' $(basename $@).log | tail -n 20; \
	    echo "ci fail: ECO 1 cases, see $(basename $@).log"; exit 1; fi
	@tail -n 1 $(basename $@).log > $@

# the placed, stitched slice against its RTL, with scan_en at 0
$(CI)/equivalence/$(SLICE).txt: $(SLICE_BUILD)/place.odb $(SLICE_RTL) tools/equivalence.mk $(EQUIVALENCE_JOB) | ci-slice
	$(call equivalence,$(SLICE),$(SLICE_RTL),$<,$(basename $@),clk,)

# the same on a netlist with one gate changed, which must end as not equivalent
equivalence-case-slice: $(SLICE_BUILD)/place.odb
	@if $(MAKE) --no-print-directory $(CI)/equivalence/$(SLICE)_case.txt; then \
	  echo "$@: a changed netlist passed FAIL"; exit 1; \
	elif grep -q '$(EQUIVALENCE_REFUTED)' $(CI)/equivalence/$(SLICE)_case/$(EQUIVALENCE_OUT); then \
	  echo "$@: the changed netlist is not equivalent, as it should be"; \
	else echo "$@: the proof failed for another reason FAIL"; exit 1; fi

$(CI)/equivalence/$(SLICE)_case.txt: FORCE
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/place.odb,$(basename $@),clk,tests/cases/equivalence_gate_changed.sed)

# constraints and taps of each level before routing; the top reads the placed slice's views
CI_EARLY_INPUTS := $(wildcard constraints/*.sdc signoff/*) /opt/signoff/sdc.tcl

$(CI)/signoff/$(SLICE).early.txt: $(SLICE_BUILD)/place.odb $(CI_EARLY_INPUTS) | ci-slice
	$(call ci_signoff,signoff/$(SLICE).toml,--early $(SLICE_BUILD)/place.def)

$(CI)/signoff/$(TOP).early.txt: $(TOP_BUILD)/place.odb $(TOP_SLICE_VIEWS) $(CI_EARLY_INPUTS) | ci-slice
	$(call ci_signoff,signoff/$(TOP).toml,--early $(TOP_BUILD)/place.def -D slice_views=$(SLICE_BUILD))

# the project's floorplan and scan checks on the placed slice
$(CI)/checks/$(SLICE).txt: $(SLICE_BUILD)/place.odb $(wildcard scripts/* scripts/models/*) | ci-slice
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory CHECK_STAGE=place check-floorplan-slice check-scan-slice > $(basename $@).log 2>&1; \
	  status=$$?; grep -h -E 'FAIL|PASS|error' $(basename $@).log | tail -n 20; \
	  if [ $$status -ne 0 ]; then echo "ci fail: floorplan or scan check of the placed slice, see $(basename $@).log"; exit 1; fi
	@grep -h -E 'PASS|FAIL' $(basename $@).log > $@

# the layout scripts and constraints on OpenROAD's commands and options alone
$(CI)/checks/layout_commands.txt: $(wildcard flow/*/*.tcl constraints/*.sdc scripts/layout_commands*)
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory check-layout-commands > $(basename $@).log 2>&1; \
	  status=$$?; grep -h -E 'FAIL|PASS|OpenROAD' $(basename $@).log | tail -n 20; \
	  if [ $$status -ne 0 ]; then echo "ci fail: layout command check, see $(basename $@).log"; exit 1; fi
	@grep -h -E 'PASS|FAIL' $(basename $@).log > $@
