# ----------------------------------------------------------------------------
# views.tcl
# Slice abstract and timing view for the top
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, because with several loaded every view would get
# the slow corner's clock to output.
set corner $::env(FLOW_CORNER)
set view_stage [expr {[info exists ::env(FLOW_VIEW_STAGE)] ? $::env(FLOW_VIEW_STAGE) : "final"}]

read_kit $corner
read_db [file join $flow_dir $view_stage.odb]

# The constraints leave out the input driving cell under this variable,
# because the view writer would add its delay to every arc.
set ::env(ROB_TIMING_VIEWS) 1
set spef [file join $flow_dir $view_stage.spef]
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_kit_rc
  read_spef $spef
} else {
  read_sdc $sdc
  set_kit_rc
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design \
  [file join $flow_dir ${design}_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $flow_dir $design.lef]
}
