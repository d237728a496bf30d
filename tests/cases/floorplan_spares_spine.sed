# the spine's spares (the second block of rows) renamed, so that they count as ordinary cells
s/\bspare_b1c/kept_b1c/g
