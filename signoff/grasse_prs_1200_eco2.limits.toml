# ECO 2, a metal-only change on the 1.2 GHz grade, is held to the limits of
# that grade.
include = "signoff/grasse_prs_1200.limits.toml"
