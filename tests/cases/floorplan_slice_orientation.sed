# u_slice5 placed in R0 in the east column, where MY is planned
s/^\(    - u_slice5 ecmp_slice + \(PLACED\|FIXED\) ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
