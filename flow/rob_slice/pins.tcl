# ----------------------------------------------------------------------------
# pins.tcl
# Slice signal pins on its north edge
# ----------------------------------------------------------------------------

# Every signal pin sits on the north edge, where the top's M7 buses drop
# into the channel. Mirrored copies face south. The stretches follow the
# data flow: allocation beside the payload macro in the west, the loop
# summaries and retire outputs in the east, nearest the top logic of the
# west column.
set pin_plan {
  alloc   0.02 0.14 {alloc_valid alloc_index[*] alloc_live alloc_word[*]}
  control 0.14 0.28 {head[*] flush_valid flush_mask[*] retire_valid retire_group[*]}
  cmp     0.28 0.52 {cmp_valid[*] cmp_group[*] cmp_fault[*] cmp_refetch[*] cmp_cause[*]}
  clock   0.52 0.54 {clk}
  lsf     0.54 0.80 {lsf_record[*]}
  window  0.80 0.86 {win_valid[*] win_ready[*] win_stop[*]}
  retire  0.86 0.96 {out_live out_mapping[*] out_share[*] out_pc_offset[*] out_cause[*] out_address[*]}
  misc    0.96 0.99 {rst_n rst_done scan_en scan_in[*] scan_out[*]}
}

set die [[ord::get_db_block] getDieArea]
set edge_um [ord::dbu_to_microns [$die dx]]
set placed {}
foreach {group from to ports} $pin_plan {
  set names [get_ports $ports]
  set x1 [format %.3f [expr {$from * $edge_um}]]
  set x2 [format %.3f [expr {$to * $edge_um}]]
  set_io_pin_constraint -pin_names $names -region $pin_edge:$x1-$x2
  puts "pins: $group [llength $names] on $pin_edge $x1-$x2 um"
  lappend placed {*}$names
}
set signals [lmap bterm [[ord::get_db_block] getBTerms] {
  expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
if {[llength $placed] != [llength $signals]} {
  error "pins: [expr {[llength $signals] - [llength $placed]}] ports outside the pin plan"
}

place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_spacing \
  -min_distance_in_tracks -corner_avoidance 2
