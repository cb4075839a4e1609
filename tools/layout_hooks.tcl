# ----------------------------------------------------------------------------
# layout_hooks.tcl
# laypnr options that the layout scripts ask for
# ----------------------------------------------------------------------------

# The tree builder of laypnr spends skew on data paths unless it is bound,
# so the slice's skew budget becomes its -max_skew.
proc tree_skew_options {max_skew {useful_skew 0}} {
  set options [list -max_skew $max_skew]
  if {$useful_skew > 0} {
    lappend options -useful_skew $useful_skew
  }
  return $options
}

# The session's effort of laypnr's placement, repair and routing. High
# adds rounds to setup repair and places again around new logic.
proc layout_effort {effort} {
  set_effort $effort
}

# laypnr buffers wires that run over hardened blocks against their
# neighbours' noise, which no limit of this design asks for. At the top
# that put tens of thousands of buffers on the global routes.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Placement and repair price switching power with inputs that move at
# random, since no test of the slice's ports is at hand in the flow.
proc power_aware_repair {} {
  set_power_test -vectorless
}
