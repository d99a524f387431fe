read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The port delays are written against the register clock pin that the mean
# arrival names, so the written file sources nothing.
# The scan controls are held as at sign-off.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)
