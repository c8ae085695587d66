# Ventnor-ILA sign-off limits for the first metal-only ECO on the routed block of release 2.1, the 1.6 GHz
# grade: the grade's limits, by inclusion. Locked. The ECO's own targets and its [frozen] table go in
# signoff/ventnor_ila_1600_eco1.toml.
include = "signoff/ventnor_ila_1600.limits.toml"
