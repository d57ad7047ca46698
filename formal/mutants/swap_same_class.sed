# model: rbr_transfer
# expect: port starved past the bound
# The swap of the technical report: the entering flit must have the class of
# the head that leaves.
/^    swap := swap & want\[r\] & !grant\[r\] & !admit\[r\] & queue\[r\]\.n > 0;$/a\
    if swap & queue[Other(r)].n > 0 then\
      swap := f[r].cls = queue[Other(r)].entry[0].cls;\
    endif;
