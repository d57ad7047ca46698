# model: rbr_transfer
# expect: port starved past the bound
# The injection-guarantee count is cleared by a swap as well.
0,/^    if normal\[r\] | !head\[r\]\.valid | !COORDINATED then$/s//    if injected[r] | !head[r].valid | !COORDINATED then/
