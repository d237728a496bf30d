# the member select register names the macro that was not read
s/member_bank_s6 <= member_index\[1\];/member_bank_s6 <= ~member_index[1];/
