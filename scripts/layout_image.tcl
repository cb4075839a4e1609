# ----------------------------------------------------------------------------
# layout_image.tcl
# Picture of a layout from its DEF
# ----------------------------------------------------------------------------

# Run in openroad with QT_QPA_PLATFORM=offscreen. IMAGE_DEF and IMAGE_PNG
# name the layout and the picture, IMAGE_LEFS any block abstracts.
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef fakeregfile_128x64.lef]
if {[info exists ::env(IMAGE_LEFS)]} {
  foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 600}]

# cells and blocks only, without the supply straps that would hide them
set hidden {Nets/Signal Nets/Power Nets/Ground Nets/Clock}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(IMAGE_PNG)
