# one NAND4 of one spare group renamed, so that the group lacks a cell of its mix; after an
# ECO, whose reach is only a figure, the group's mix is still held
s/\bspare_b0c0r0_nand4_0\b/kept_b0c0r0_nand4_0/g
