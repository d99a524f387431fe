# ECO 3 on the released 1.2 GHz layout (release 1.3) is held to the limits
# of that layout.
include = "signoff/grasse_prs_1200_eco2.limits.toml"
