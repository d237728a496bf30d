# the result station's valid keeps its old value in reset instead of clearing
s/res_valid <= 1'b0;/res_valid <= res_valid;/
