# command lines of the tools that the project's own checks run (scripts/checks.mk)

CHECKS_PNR := $(LAYPNR) -threads $(THREADS_PNR) -no_init -no_splash -exit

# netlist of a layout database, without the physical-only cells, and with $(3) set the
# placement's estimated parasitics: $(1) database, $(2) netlist, $(3) SPEF or empty, $(4) log
check_netlist_cmd = CHECK_ODB=$(1) CHECK_NETLIST=$(2) CHECK_SPEF=$(3) \
  $(CHECKS_PNR) -log $(4) tools/netlist.tcl > /dev/null

# four-state simulation of the testbench under tests/fourstate, from X at every register.
# on netlists the cell models' timing blocks are left out
FOURSTATE_SIM := poppy sim --top fourstate_tb --seed 1 --threads 4 --build-threads 4
FOURSTATE_NETLIST_SIM := $(FOURSTATE_SIM) -nospecify

# the testbench with the plusargs of one run, compiled and run at once
BENCH_SIM := poppy sim --top mopti_ecmp_tb --seed 1 --threads 4 --build-threads 4

# the timers of the flat run, one corner a session. openroad stands in for laypnr on the slice
# alone: the sign-off command's at_mean_arrival takes another path under laypnr, which picked
# another reference register than sign-off and put the slice's output budgets up to 20 ps off
FLAT_STA := $(CHECKS_PNR)
FLAT_ALONE_STA := openroad -threads $(THREADS_PNR) -no_init -no_splash -exit

# the timer of the hand-off's flat report, at three threads
HANDOFF_STA := $(LAYPNR) -threads 3 -no_init -no_splash -exit

# command listings for the layout command check, OpenROAD's against laypnr's, and a script that
# uses laypnr's own command and option, on which the check has to fail
LAYOUT_COMMANDS_OPENROAD := openroad -no_init -no_splash -exit
LAYOUT_COMMANDS_ROUTER := $(LAYPNR) -threads 1 -no_init -no_splash -exit
LAYOUT_COMMANDS_CASE := tools/layout_commands_case.tcl
