# ECO 3 on the derivative's layout (release 1.5.1) is held to the limits of
# that layout.
include = "signoff/grasse_prs_m64.limits.toml"
