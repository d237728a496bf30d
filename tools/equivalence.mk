# equivalence of a layout netlist with its RTL. gatesyn writes the RTL as a reference, and
# eqcheck compares the macros at their pins

EQCHECK := eqcheck
EQCHECK_THREADS := 4

# the tool's output file and its verdict on a netlist that differs
EQUIVALENCE_OUT := eqcheck.out
EQUIVALENCE_REFUTED := Verdict: NOT-EQUIVALENT
TOOL_COMMANDS += $(EQCHECK)
EQCHECK_WALL_S := 900
EQUIVALENCE_JOB := tools/equivalence.job

comma := ,
quoted_list = $(subst $() ,$(comma) ,$(patsubst %,'%',$(strip $(1))))

# $(1) top, $(2) RTL, $(3) layout database, $(4) folder, $(5) clocks, $(6) sed script that
# edits the netlist, or empty. writes the verdict to the target. eqcheck refuses a path
# through a link and inputs in its working folder, so it runs in the real folder with its
# inputs under in/, and only its exit 0 passes
define equivalence
	@rm -rf $(4) && mkdir -p $(4)/in $(4)/layout
	CHECK_ODB=$(3) CHECK_NETLIST=$(4)/layout/$(1).v CHECK_SPEF= \
	  $(LAYPNR) -threads $(THREADS_PNR) -no_init -no_splash -exit -log $(4)/layout/netlist.log tools/netlist.tcl > /dev/null
	sed -e '/^ *scan_out,$$/d' -e '/^ *output .*scan_out;$$/d' -e 's/(scan_out\(\[[0-9]*\]\)\?)/()/' \
	  $(if $(6),-f $(6)) $(4)/layout/$(1).v > $(4)/in/$(1).v
	@! grep -m 3 -n scan_out $(4)/in/$(1).v || { echo "equivalence fail: scan_out is left in the netlist"; exit 1; }
	$(GATESYN) ref --top $(1) --threads $(EQCHECK_THREADS) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(4)/reference.findings -o $(4)/in/reference.v $(2) > $(4)/reference.log 2>&1
	sed -e 's|@TOP@|$(1)|g' -e "s|@LIBERTY@|$(call quoted_list,$(SS_LIBS) $(MACRO_LIBS))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(5))|" -e 's|@THREADS@|$(EQCHECK_THREADS)|' \
	  -e 's|@WALL_S@|$(EQCHECK_WALL_S)|' $(EQUIVALENCE_JOB) > $(4)/job.yaml
	@! grep -n '@[A-Z_]*@' $(4)/job.yaml || { echo "equivalence fail: the job file has an unset field"; exit 1; }
	status=0; (cd $$(realpath $(4)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1) || status=$$?; \
	  grep -h -m 1 'Verdict:' $(4)/eqcheck.out | sed 's/^.*Verdict: //' | tee $@.tmp; \
	  if [ $$status -ne 0 ]; then grep -h 'diagnosis:' $(4)/eqcheck.out | head -n 5; \
	    echo "equivalence fail: $(1) exits $$status, see $(4)/eqcheck.out"; rm -f $@.tmp; exit 1; fi
	@mv $@.tmp $@
endef

# sign-off's mutant 109, abort_last of the update engine leaving reset at 1, against the original
# engine. the case inverts abort_last's next state instead, which changes wr_abort, so its proof
# has to end in a counterexample
PROOF := build/proof
PROOF_CMD := SYNTH_DONT_USE='$(SYNTH_DONT_USE)' tools/mutant_proof.sh

.PHONY: proof-mutant-109 proof-mutant-case

proof-mutant-109:
	$(PROOF_CMD) 109 $(PROOF)/mutant_109

proof-mutant-case:
	@if $(PROOF_CMD) abort-next $(PROOF)/mutant_abort_next; then \
	  echo "$@: a mutant that changes wr_abort passed FAIL"; exit 1; \
	elif grep -q '$(EQUIVALENCE_REFUTED)' $(PROOF)/mutant_abort_next/proof/$(EQUIVALENCE_OUT); then \
	  echo "$@: the mutant is not equivalent, as it should be"; \
	else echo "$@: the proof failed for another reason FAIL"; exit 1; fi
