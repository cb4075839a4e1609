# ----------------------------------------------------------------------------
# kit.tcl
# ASAP7 technology, cells, macros and corners
# ----------------------------------------------------------------------------

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set kit_vts      {R L SL}
set kit_corners  {ss SS ff FF tt TT}

proc kit_liberty {corner} {
  global platform_dir kit_vts kit_corners
  set tag [dict get $kit_corners $corner]
  set nldm [file join $platform_dir lib NLDM]
  set files {}
  foreach vt $kit_vts {
    set vt_name [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO OA SIMPLE INVBUF} {
      lappend files {*}[glob [file join $nldm asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_2*.lib.gz]]
    }
    lappend files [file join $nldm asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_220123.lib]
  }
  return $files
}

# Reads the kit and the blocks for the given corners. Blocks are given as
# a list of LEF files and a dict from corner to their Liberty files.
proc read_kit {corners {block_lefs {}} {block_libs {}}} {
  global platform_dir kit_vts

  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt $kit_vts {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $platform_dir lef fakeregfile_128x64.lef]
  foreach lef $block_lefs {
    read_lef $lef
  }

  # the kit's Liberty names an output pin's timing group, harmlessly
  suppress_message STA 1212

  set macro_lib [file join $platform_dir lib NLDM fakeregfile_128x64.lib]
  if {[llength $corners] == 1} {
    set corner [lindex $corners 0]
    foreach lib [kit_liberty $corner] {
      read_liberty $lib
    }
    read_liberty $macro_lib
    if {[dict exists $block_libs $corner]} {
      foreach lib [dict get $block_libs $corner] {
        read_liberty $lib
      }
    }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_liberty $corner] {
        read_liberty -corner $corner $lib
      }
      read_liberty -corner $corner $macro_lib
      if {[dict exists $block_libs $corner]} {
        foreach lib [dict get $block_libs $corner] {
          read_liberty -corner $corner $lib
        }
      }
    }
  }
}

proc make_kit_tracks {} {
  global platform_dir
  source [file join $platform_dir openRoad make_tracks.tcl]
}

proc set_kit_rc {} {
  global platform_dir
  source [file join $platform_dir setRC.tcl]
}
