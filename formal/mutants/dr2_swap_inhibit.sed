# model: rbr_transfer
# expect: port starved past the bound
# A swap needs both ports uninhibited.
s/^    swap := swap & want\[r\] & !grant\[r\] & !admit\[r\] & queue\[r\]\.n > 0;$/    swap := swap \& want[r] \& !grant[r] \& !admit[r] \& queue[r].n > 0 \& !ig_inhibit[r];/
