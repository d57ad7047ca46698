# model: rbr_bridges
# expect: reservation outlives its flit
# The observer stops watching only when its flit is granted.
s/^      if match\[b\] & !grant\[b\] then$/      if !grant[b] then/
