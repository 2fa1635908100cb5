# ---------------------------------------------------------------------------
# load_layout.tcl: a DEF and its views in an open-tool session
# ---------------------------------------------------------------------------

set lyssa_macros {
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}

set lyssa_corner_libs {
  slow    sky130_fd_sc_hd__ss_100C_1v60.lib
  typical sky130_fd_sc_hd__tt_025C_1v80.lib
  fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}

proc load_layout {def {corners {slow fast}}} {
  global lyssa_macros lyssa_corner_libs
  set platform $::env(FLOW_HOME)/platforms/sky130hd
  set kit      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set views    $::env(LYSSA_VIEWS)

  read_lef $platform/lef/sky130_fd_sc_hd.tlef
  read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
  foreach macro $lyssa_macros {
    read_lef $views/$macro.lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    set lib [dict get $lyssa_corner_libs $corner]
    read_liberty -corner $corner $kit/$lib
    foreach macro $lyssa_macros {
      read_liberty -corner $corner $views/$macro.lib
    }
  }

  read_def $def
}

# Values of 'export NAME = VALUE' lines in a make file.
proc read_settings {file} {
  set settings {}
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $source
  return $settings
}
