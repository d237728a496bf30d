# the buffer that drives the clock pins of u_slice1 and u_slice5 swapped for a delay cell, which clocks both slices late
s/^ BUFx12_ASAP7_75t_L clk_slices_1 (/ HB4xp67_ASAP7_75t_R clk_slices_1 (/
