# The router pads ends that already meet the hold margin when it judges them narrow for coupling and
# variation. The margins hold the loss measured against the extracted layout, so only missed ends are repaired.
set hold_options [list -hold_missed_only]
