# release 1.1: every macro clock pin toggles each cycle, whatever its enable
s/^\(set "::so::activity(.*\.u_macro\.clk)" {\)[^ ]* [^}]*}/\12e+09 0.5}/
