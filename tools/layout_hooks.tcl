# ----------------------------------------------------------------------------
# layout_hooks.tcl
# laypnr options that the layout scripts ask for
# ----------------------------------------------------------------------------

# The tree builder of laypnr spends skew on data paths unless it is bound,
# so the slice's skew budget becomes its -max_skew.
proc tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}
