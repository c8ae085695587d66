# Ventnor-ILA sign-off limits for the first functional ECO on the routed block of release 1.1: the same
# limits as the block's own, by inclusion. Locked. The ECO's own targets and its [frozen] table go in
# signoff/ventnor_ila_eco1.toml.
include = "signoff/ventnor_ila.limits.toml"
