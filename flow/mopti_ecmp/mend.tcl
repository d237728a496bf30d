# the fast corner alone, as sign-off times it
set corners {ff}
source $::env(FLOW_DIR)/setup.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/../common/reports.tcl
source [file dirname [info script]]/../common/blocks.tcl
source [file dirname [info script]]/../common/eco.tcl
set ::clock_tree_built 1
load_stage padded

set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal M2-M7 -clock M6-M7

# the hold ECO routes its cells and every net of a cell that it resized or moved again, after
# its measurements, and that left four header inputs 0.1 to 0.3 ps short of hold at FF in
# sign-off. a second round on sign-off's parasitics of the padded layout mends what is short.
# the constraints are read again once the parasitics are in, so that the port budgets count
# from the register that sign-off takes as nearest the mean: counted from the one chosen on the
# placement's estimates, the header inputs read 2.3 ps less hold than in sign-off
eco_hold 1 {M2 M7} $::env(MEND_SPEF) {read_sdc $::env(SDC_FILE)} 1
check_spares eco

# filler and decap in the strips and the spine, the only rows, supplies joined
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
check_spares final

# saved ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells {TAPCELL_* DECAP* FILLER*} $build/final.v

# extracted timing, the same parasitics read for each corner
extract_parasitics
write_spef $build/final.spef
read_spefs $build/final.spef
report_stage final
report_clock_tree final
set views {}
foreach corner $corners {
  dict set views $corner $::env(SLICE_VIEW_DIR)/ecmp_slice_$corner.lib
}
report_block_boundaries final ecmp_slice $views clk
puts "stage final: [format %.1f [sta::worst_slack -max]] ps"

# the shift mode on the same parasitics
read_sdc $::env(SHIFT_SDC_FILE)
report_stage final_shift
