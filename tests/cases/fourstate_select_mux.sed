# the next-hop capture takes the other macro's word, which its gated clock left stale
s/next_hop_read\[next_hop_bank_s9\]/next_hop_read[~next_hop_bank_s9]/
