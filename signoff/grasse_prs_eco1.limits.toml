# ECO 1 is held to the limits of the frozen design.
include = "signoff/grasse_prs.limits.toml"
