# Release 1.1, ECO 1 on the layout of release 1.0: the limits of hopt_chip, unchanged
include = "signoff/hopt_chip.limits.toml"
