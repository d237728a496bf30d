# the NAND4 spares in the south half of the member to next-hop channel (the second block of
# rows) taken off their tie net, as a fix that uses them does, so that they count as logic
s/( spare_b1c[0-9]*r[0-9]*_nand4_[0-9]* [A-D] )//g
