# the clock gate of one member macro has its SE pin tied low, so the macro's clock
# follows its enable while the chains shift
/^ ICG[^ ]* \\u_member_bank1\.u_clock_gate\.u_cell /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
