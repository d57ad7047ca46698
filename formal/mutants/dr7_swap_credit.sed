# model: rbr_credit
# expect: counts never below the physical occupancy
# The swap's entering class is not counted at the grant, so the head that
# leaves returns a credit that nothing took.
s/^    if into > 0 & k = c then$/    if into = 1 \& k = c then/
