# the first OR2 of the slice's placed netlist becomes an AND2, with the same pins
0,/^ OR2x2_ASAP7_75t_R /s// AND2x2_ASAP7_75t_R /
