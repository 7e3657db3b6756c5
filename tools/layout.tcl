# CLOCK TREE
# The tree builder spends skew on setup slack unless a bound is given.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]

# HOLD REPAIR
# Without this the repair also pads ends that already meet the hold margin, to keep slack in hand.
dict set tool_options repair_hold [list -hold_missed_only]
