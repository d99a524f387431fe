# ECO 3 on the released 1.0625 GHz layout (release 1.4.1) is held to the
# limits of that layout.
include = "signoff/grasse_prs_lp.limits.toml"
