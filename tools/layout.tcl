# CLOCK TREE
# The tree builder spends skew on setup slack unless a bound is given.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]

# HOLD REPAIR
# Without this the repair also pads ends that already meet the hold margin, to keep slack in hand.
dict set tool_options repair_hold [list -hold_missed_only]

# TIMING AGAINST SIGN-OFF
# laypnr times the inputs of a gate that carry one signal as switching together, which took 4.5 ps off
# an early edge that sign-off's timer, taking them one by one, does not. The views' timing models
# follow sign-off.
dict set tool_options signoff_timing {set_joint_inputs 0}
