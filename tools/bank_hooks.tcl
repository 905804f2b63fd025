# Router options of the bank stages

# Bound the skew of every tree, which the router would otherwise spend on data paths
proc hook_cts_options {} {
    return {-max_skew 0.2}
}
