# Place-and-route hook, crosstalk report on a finished level

# Time with the router's aim at sign-off. Coupling factor 1 leaves switching
# neighbours out, as the top's layout aims; 2, the default, counts them as
# the tile's layout aims. The share is the top's layout's, so that only the
# coupling differs between the two readings.
proc crosstalk_aim {coupling} {
  set_signoff_aim -coupling $coupling -share 1.04
}

# Time without the aim, on the extracted wires as they are
proc crosstalk_aim_off {} {
  set_signoff_aim -off
}

# Have the repairs cure the nets that neighbours throw, or leave them
proc crosstalk_cures {on} {
  set_signoff_parts -noise_cures $on
}

# Keep the aim's terms from switching neighbours and its fitted terms, which
# have no basis in wires (1), or leave them out (0)
proc crosstalk_parts {crosstalk fitted} {
  set_signoff_parts -crosstalk_terms $crosstalk -fitted_terms $fitted
}
proc crosstalk_parts_reset {} {
  set_signoff_parts -reset
}

# Extract the wires for the timer, with the couplings listed by pairs of
# nets so that they can be reported
proc crosstalk_extract {rules} {
  extract_parasitics -ext_model_file $rules -for_timing -pairs
}

# Write the couplings of some nets, or the design's sums without nets, at SS
proc crosstalk_couplings {nets file} {
  if {[llength $nets]} {
    report_net_couplings -corner SS $nets > $file
  } else {
    report_net_couplings -corner SS > $file
  }
}

# Open and take back a trial, with its cells and wires
proc crosstalk_trial_begin {} {
  begin_trial
}
proc crosstalk_trial_undo {} {
  end_trial -undo
}
