set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT SLVT"}]

proc read_asap7_lefs {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
}

# corner is SS or FF
proc read_asap7_liberty {corner} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $vt $corner library, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
}

# slow and fast corners in one session, for repair
proc read_asap7_corners {} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach vt $vt_flavors {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
      }
    }
  }
}

proc set_asap7_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc tool_threads {} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set_thread_count $threads
  return $threads
}

# The platform bars every *xp* cell to ease congestion, and with them its delay cells (HBnxp67).
# One delay cell takes fewer sites and pins than the string of buffers that hold repair builds
# in its place, so hold repair may use the LVT ones.
proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
}
