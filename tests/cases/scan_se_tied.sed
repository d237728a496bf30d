# the first scan flop of the netlist has its SE pin tied low, so it takes D while the
# chain shifts
/^ SDFH[^ ]* /,/;$/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
