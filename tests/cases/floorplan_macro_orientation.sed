# the north next-hop bank mirrored like a member bank (MY where R0 is planned)
s/^\(    - u_next_hop_bank1\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
