# CLOCK TREE
# The tree builder spends skew on setup slack unless a bound is given.
dict set tool_options clock_tree_synthesis [list -max_skew $clock_max_skew]
