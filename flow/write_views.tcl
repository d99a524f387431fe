read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# ABSTRACT AND NETLIST
# Written once, in the first corner's session. The abstract's obstructions
# cover the pins too and are cut around them afterwards.
if {$::env(VIEWS_LAYOUT)} {
  write_abstract_lef -bloat_occupied_layers $views/logs/abstract.lef

  # Taps, fillers and decaps have no signal pin and are left out.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/grasse_prs.v

  set ports [open $::env(VIEWS_PORTS) w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      puts $ports [$bterm getName]
    }
  }
  close $ports
}

# CONSTRAINTS
# The SDC has no driving cell, because the model would count the clock port's
# driver into every arc and the integrating level adds its own. The scan
# controls are held off, as at sign-off.
unset -nocomplain ::env(SCAN_CONTROLS_FREE) ::env(INPUT_HOLD_IDEAL)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's own extraction of this layout when there is one, else the platform's rules.
set spef $views/grasse_prs_$corner.spef
if {$::env(VIEWS_SPEF_IN) ne ""} {
  file copy -force $::env(VIEWS_SPEF_IN) $spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# TIMING MODEL
write_timing_model -library_name grasse_prs_$corner -cell_name grasse_prs $views/grasse_prs_$corner.lib

set summary [open $::env(VIEWS_SUMMARY) w]
puts $summary "corner $corner"
puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $summary
