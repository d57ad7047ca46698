# model: rbr_credit
# expect: swap grant without a head
# req_head_ready with one head in the buffer, whatever P_DEC holds.
s/^  return heads >= 2 | heads = 1 & p_dec = PASS;$/  return heads >= 1;/
