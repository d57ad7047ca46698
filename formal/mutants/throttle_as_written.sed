# model: rbr_transfer
# expect: port starved past the bound
# Rule 6 throttles even while the reserved class cannot enter.
/^  if !Admissible(d, k) then$/,/^  endif;$/d
