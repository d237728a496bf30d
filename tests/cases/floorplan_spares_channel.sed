# the spares in the south half of the member to next-hop channel (the second block of rows)
# renamed, so that they count as ordinary cells
s/\bspare_b1c/kept_b1c/g
