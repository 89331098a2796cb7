# laypnr's tree builder spends skew on timing unless -max_skew bounds it, which
# would move the port registers away from the mean arrival of the budgets.
proc hook_clock_tree_arguments {} {
    return [list -max_skew $::clock_max_skew]
}

# laypnr keeps a net to a range of layers with set_net_routing; its placement
# estimate then takes the wire over the macros on those layers, as the router
# does, rather than round them.
proc hook_net_layers {nets layers} {
    foreach net $nets {
        set_net_routing -layers $layers [get_nets [$net getName]]
    }
    return {}
}
