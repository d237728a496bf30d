PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# runs repeat exactly only at a fixed thread count
THREADS_PNR := 4
THREADS_SYNTH := 4

GATESYN := gatesyn
LAYPNR := laypnr
TOOL_COMMANDS := $(GATESYN) $(LAYPNR)

# libraries of a corner: LVT first (flops, clock buffers), then RVT and SLVT. synthesis
# reads SS, with the macros last; the macros have one view for every corner
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_ORDER := LVT RVT SLVT
corner_libs = $(foreach vt,$(VT_ORDER),\
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(LIB_DIR)/fakeram_256x64.lib
export SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS

# flops only in LVT, and none without a scan twin (DFFHQx4, DFFLQx4, the asynchronous
# DFFASRHQNx1); no latches. scan and clock gate cells come from the netlist and the swap
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# cells that layout repair may not add. hold repair takes only the RVT delay cells HB4xp67,
# the most delay for its area (about 38 ps at FF in 0.102 um2), and HB1xp67 for small needs;
# the *xp* pattern bars them elsewhere
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHLx* DLLx* DFF*
PNR_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PNR_DONT_USE PNR_HOLD_CELLS

# $(1) top, $(2) sources, $(3) constraints, $(4) netlist, $(5) report folder, $(6) choices of an
# earlier run to build like, or nothing
synth_cmd = SYNTH_TOP=$(1) SYNTH_RESET=rst_n SYNTH_SOURCES='$(2)' SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) \
  SYNTH_REPORTS=$(5) SYNTH_LIKE='$(6)' SYNTH_THREADS=$(THREADS_SYNTH) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS)' \
  $(GATESYN) --run-record $(5)/synth.run.json tools/synth.tcl > $(5)/synth.log 2>&1

# laypnr's own options and commands, which the layout scripts source in place of their
# OpenROAD defaults
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(1) stage script, $(2) log
pnr_cmd = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -threads $(THREADS_PNR) -no_init -no_splash -exit -log $(2) $(1) > /dev/null

# what a layout stage reads besides its files, for its content stamp. the hooks go in by their
# content, since every stage sources them
pnr_settings = $(call pnr_cmd,SCRIPT,LOG) $(if $(LAYOUT_HOOKS),$(shell sha256sum $(LAYOUT_HOOKS))) $(PLATFORM_DIR) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) \
  $(MACRO_LIBS) $(PNR_DONT_USE) $(PNR_HOLD_CELLS)

# messages of the layout tool's timer on a constraint that matches nothing
PNR_SDC_MISS := STA-[0-9]+\] .*(not found|does nothing)

# the top: its two reset synchronizers are its only asynchronous flops (DFFASRHQNx1), kept
# off the chains; its slices are read by their slow view, last
TOP_SYNTH_DONT_USE := $(filter-out DFFASRHQNx1_*,$(SYNTH_DONT_USE))

# $(1) sources, $(2) constraints, $(3) netlist, $(4) report folder, $(5) the slice's view
synth_top_cmd = SYNTH_TOP=mopti_ecmp SYNTH_RESET='rst_n ring_rst_n' SYNTH_SOURCES='$(1)' SYNTH_SDC=$(2) \
  SYNTH_NETLIST=$(3) SYNTH_REPORTS=$(4) SYNTH_THREADS=$(THREADS_SYNTH) SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' \
  SYNTH_LIBS='$(SS_LIBS) $(5)' \
  $(GATESYN) --run-record $(4)/synth.run.json tools/synth.tcl > $(4)/synth.log 2>&1
