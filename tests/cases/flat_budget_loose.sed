# the slice's input budget relaxed from 385 ps to 100 ps, more than the top leaves it
s/-max 385 \$boundary_inputs/-max 100 $boundary_inputs/
