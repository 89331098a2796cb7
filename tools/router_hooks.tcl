# laypnr's tree builder spends skew on timing unless -max_skew bounds it, which
# would move the port registers away from the mean arrival of the budgets.
proc hook_clock_tree_arguments {} {
    return [list -max_skew $::clock_max_skew]
}
